Top clock tree 8: the current flow over tile-route-6's views
=============================================================

The top from its placement to global route on the flow of d0d44a6 (its tree stage's files as in
dcb4cfd, the clock script with one pin-centre procedure, which no tree stage had run), over the views of tile-route-6 (b9ef5c3), on
seven cores (8 to 14) beside the tile's ECO runs (tile-eco-4). Synthesis, the scan swap and the
floorplan were taken from the build folder of top-cts-7's third trial, whose stamps matched: the
new views' abstract has the same pins. Every figure is on placement or global-route estimates.

Stages
------

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-7 trial 3 (over tile-route-5, its tree stage's log)
     - top-cts-8 (over tile-route-6)
   * - global placement, repair, detailed placement
     - 
     - 505, 294, 65 s
   * - tap repeaters
     - 2 (strips 0 and 7)
     - 3 (strips 0, 6 and 7: 74.5, 56.7 and 63.4 um)
   * - balance, round 0: arrivals at SS before it (min, median, max); groups held back
     - 477.5, 595.2, 685.8 ps; 83 of 334
     - 482.1, 603.2, 675.6 ps; 71 of 327
   * - balance: pads; arrivals at SS after it (min, median, max)
     - 1,743; 638.4, 680.5, 720.0 ps
     - 1,506; 626.4, 669.5, 696.6 ps (9 groups held back in round 1)
   * - tree stage: setup repair
     - 
     - 3,471 endpoints, 34 buffers, 202 resized; 0 left on estimates
   * - tree stage: hold endpoints, worst before repair, hold buffers, worst after
     - 5,410, -100.3 ps, 5,320, -23.2 ps
     - 5,275, -83.3 ps (TNS -101.5 ns, ``memory_port[1].u_port_fifo.entry[1].stored[266]_reg/SI``),
       14,868, -18.7 ps (``u_tile0/rr_in_valid``)
   * - tree stage time
     - 
     - 2,403 s

The clock script of dcb4cfd ran to its end: its tap-repeater rule gave three repeaters on this
placement (two on trial 3's), and the balance a spread after padding of 70 ps on estimates against
trial 3's 82 ps. The refactored procedure and its removed twin were not compared on one placement. The hold repair
is the new figure: nearly three times the buffers of trial 3 for about as many endpoints (the
repair's area figure rose only from +1.0% to +1.1%), its worst
endpoints the scan links into the memory ports' FIFO entries, and the worst left at
``u_tile0/rr_in_valid`` as before (the input's window, see top-cts-7).


Hold misses before repair
-------------------------

Read on the tree stage's database before repair (``4_1_tree.odb``, placement estimates, FF,
``scan_en`` free as in the stage), endpoints under 0 ps grouped by name::

   1973  worst -29.3  u_tileN/in_data[*]
   1968  worst -29.5  u_tileN/in_addr[*]
    256  worst -38.0  u_tileN/rr_in_data[*]      (all at u_tile0, from the top's rr_in_data ports)
    216  worst -25.5  u_tileN/in_be[*]
    145  worst -14.5  u_tileN/csr_wdata[*]
    106  worst -53.5  input_slice[*].u_input_buffer.storage[N].word[N].stored[N]_reg/SI
     41  worst -52.1  memory_port[*].u_port_fifo.entry[N].stored[N]_reg/SI
     40  worst  -5.4  u_tileN/scan_in[*]

Of 4,907 endpoints, 4,620 are tile input pins, and most of those are the ingress buses that the
top feeds straight from its south ports to the tiles. The tile views' hold checks at those pins are
no larger than tile-route-5's (FF view, hold after the tile's clock pin: ``in_data`` mean 91.1 ps
and at most 103.4 against 94.9 and 105.8; ``rr_in_data`` 97.2 and 108.8 against 95.6 and 104.3),
so the misses lie in the top's clock. Two paths at FF on the same database::

   rr_in_data[31] -> u_tile0/rr_in_data[31]      -37.96 ps
     reference register input_slice[4]...storage[0].word[0].stored[13]_reg/CLK   387.4 ps
     input delay 0 (min), port buffer                                  arrival 401.8 ps
     u_tile0/clk (ten tile-trunk BUFx16f and three pads)               323.0 ps
     + uncertainty 8 + the view's hold check 108.8                     required 439.8 ps
   in_data[40] -> u_tile3/in_data[40]            -11.24 ps
     u_tile3/clk 321.0 ps, the view's hold check 87.4 ps, arrival 405.2 ps

The ports' budgets count from the register nearest the mean arrival (signoff's
``at_mean_arrival``), here one of input buffer 4's storage registers. Its late arrivals are 679.2
ps at SS and 451.3 ps at FF; its early arrival in the hold check above is 387.4 ps. The clocks
themselves are balanced on late arrivals at both corners: the top's own registers' mean is 670.0
ps at SS and 442.0 ps at FF, and a tile's clock pin plus the middle of its view's insertion (161.6
to 241.0 ps at SS, 101.8 to 156.1 ps at FF) comes to 665 to 670 ps at SS and 447 to 452 ps at FF.
What the hold check loses is the derate: it takes the reference register's early arrival, 5%
under, against the tile's late one, 5% over, on about 420 ps of latency at FF that the two share
only at ``clk_root``, which is about 64 ps between the reference's own early and late arrivals.
The budgets' 0 ps minimum input delay leaves nothing for that. Trees that share more between the
strip's registers and the tiles' clock pins, or less latency, are what would mend it; views with
the tile's new hold buffers lower the read-return bits' checks a little. The scan links into the input buffers' storage and the port
FIFOs (-53.5 and -52.1 ps) are the other large group.

Global route
------------

The global-route stage ran its extra iterations against overflow for 110 minutes and was stopped
after 39 of them (top-cts-7's first trial needed 13), to give the cores to the tile's sign-off. No
congestion report or timing was written.

Findings
--------

- The hold repair after the tree is now set by the tiles' input pins on the ingress buses, thousands
  of them at -25 to -30 ps; buffering each takes tens of thousands of cells and the global route
  then fights the overflow they add. A top that times these feed-throughs with the tiles' and the
  ports' clocks sharing more of the tree, or a shorter tree, is needed before the top can close;
  hold buffers on every ingress bit are not a way through.
- Not run: the global route to its end, its repair, and everything after.
