Top clock tree 6: the tree through repair and global route
===========================================================

Trials of the top from its floorplan to global route on the current flow (the floorplan of
top-floorplan-1, the tree of top-cts-5, the layer adjustments), over tile-route-4's views with the
rewritten model (early arcs, derated checks). The tile's views of its next build are not yet
written, so the tile's pins still stand 0.058 um from its own VDD pins on the links and no trial
was detail-routed. Each trial ran the stages through make at seven threads on cores of their own,
beside the tile's detailed route.

Trial 1: pads ahead of a branch
-------------------------------

The tree stage ended at setup -72.0 ps at SS after repair, at the slot gates' enables of input
buffer 3, and the hold repair took 11,212 buffers and still left -8.9 ps. The worst path started at
``u_reset_pipeline.final_stage[3].tile_rst_q_reg``, whose clock came through twelve pads::

   clkbuf_0_clk_strip_3_3_net27393_regs  -> clk_pad_246 .. clk_pad_252 (7 pads)
   clkbuf_1_0__f_clk_strip_3_3_net27393_regs -> clk_pad_545 .. clk_pad_549 (5 pads)
   clkbuf_leaf_17_clk_strip_3_3_net27393_regs -> tile_rst_q_reg/CLK at 825.6 ps

The balance groups registers by the input of their leaf driver. The builder's branch buffer
``clkbuf_1_0__f`` drove seven subtrees and, directly, one register
(``input_slice[4].u_input_buffer.rst_n_reg``). That register's group took seven pads ahead of the
branch buffer, which delayed all seven subtrees, and their own groups were padded in the same round.
The registers' arrivals at SS went from 474.6 to 680.5 ps before the balance to 591.3 to 835.7 ps
after its first round. Thirteen pad chains in all stood ahead of a buffer that drove other clock
buffers.

A register on a net that also drives clock buffers, gates or tiles is now a group of its own,
padded at its clock pin (``flow/coal_top/clock_balance.tcl``).

Trial 2: the balance mended
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial 1
     - trial 2
   * - registers' arrivals at SS after the balance (min, median, max, ps)
     - 619.9, 664.3, 835.7
     - 619.9, 664.1, 691.7
   * - balance groups, pad buffers
     - 221, 748
     - 320, 1,354
   * - setup at SS after the tree stage's repair (ps)
     - -72.0
     - +0.6
   * - hold buffers of the tree stage, hold after (ps)
     - 11,212, -8.9
     - 7,391, -10.6 (``u_tile0/rr_in_valid``)
   * - global route, before repair: setup, TNS, hold (ps)
     - not run
     - -122.1, -62,356, -40.0
   * - global route, after repair: setup, TNS, hold (ps)
     - not run
     - -9.3, -18.6 (4 endpoints), -0.4 (662 hold buffers)
   * - overflow
     - not run
     - 0 (21.8% of the resources used)

Before repair, on trial 1's tree, hold at FF missed on 7,424 endpoints: 4,150 at the tiles' ingress
and read-return pins from the top's inputs (worst -21.3 ps), 2,890 at the input buffers' word
registers from the tiles' egress pins (-33.9 ps), and 132 scan links (-77.3 ps). The tile's hold
checks are now its derated margins, raised by up to 24 ps at SS, which puts these paths under.

The four setup misses after repair are the tiles' ``in_valid`` pins, a feed-through of one port
buffer::

   400.00 1087.57 v input external delay   (counted from u_reg_master.csr_stage[7].answer[1]_reg, 687.6 ps late)
   17.82  1107.57 v input25161/Y (BUFx6f_ASAP7_75t_SL)
   1.08   1108.66 v u_tile0/in_valid (coal_tile)
   ...
   1.39   1266.22 ^ u_tile0/clk (coal_tile)   (early, 377 ps)
 -139.85  1099.37   library setup time
           -9.28   slack (VIOLATED)

The budget's reference register and the tile's clock pin share the tree only up to ``clk_root``, so
the 5% derates apart of their two paths, about 50 ps, stand against the tile's 450 ps budget and
the top's 400 ps. ``u_tile0/rr_in_valid`` is the same window from the other side: its hold miss
(-0.4 ps) cannot take a buffer without a setup miss.

The project's clock script on trial 2's tree fails: skew 65.5 ps at SS (57.4 at TT, 52.8 at FF),
slew 110.1 ps at SS at ``clk_gate_branch_357/A``. Of the 124 tree pins over 60 ps at SS, 111 are
branch buffers of the slot gates of input buffers 3 and 4. Each such gate drove three or four
branches spread 105 to 125 um, since the branches stop when they can no longer be grouped within
30 um. The rest are the builder's own branches of strip 3 (a BUFx12f driving nine loads over 80 by
42 um, up to 72.4 ps) and the end taps' roots (81.0 ps at strip 7, 71.6 ps at strip 0).

Branches still more than 60 um apart are now paired under buffers of their own, level by level
(``clock_gate_reach``, ``flow/coal_top/clock.tcl``).

Trial 3: branches paired
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial 2
     - trial 3
   * - branch buffers of the gates, pad buffers
     - 582, 1,354
     - 625, 1,334
   * - registers' arrivals at SS after the balance (min, median, max, ps)
     - 619.9, 664.1, 691.7
     - 634.3, 665.4, 687.2
   * - own clock script after the tree stage's repair: skew SS / TT / FF with the tiles' flops (ps)
     - 65.5 / 57.4 / 52.8
     - 59.5 / 44.9 / 40.4
   * - slew SS / TT / FF (ps), tree pins over 60 ps at SS
     - 110.1 / 94.2 / 88.7, 124
     - 86.7 / 80.9 / 83.3, 55
   * - setup after the tree stage's repair, hold buffers, hold after (ps)
     - +0.6, 7,391, -10.6
     - +0.6, 7,410, -10.8
   * - global route before repair: setup, TNS, hold (ps)
     - -122.1, -62,356, -40.0
     - -115.8, -70,901, -74.0
   * - global route after setup repair (ps, endpoints)
     - -9.3 (4)
     - -8.2 (3, the tiles' ``in_valid``)

Skew now passes at every corner. Pairing left 42 of the slot gates' branch inputs over 60 ps: when
two branches stood more than 60 um apart, no pair formed, and the gate drove both across 92 to
103 um. Such branches now each get a buffer halfway to the middle of them all (``29071d2``), not yet run through a tree stage; on this
placement the widest net of a gate or branch is then 59.8 um, against 103.9, and in trial 3 every gate net
under 79 um read under 60 ps (one of 79 um read 61.4 ps). The other 13 pins over 60 ps are the builder's branches of strip 3
(up to 72.4 ps) and the end taps' roots (81.0 ps). Trial 3's hold repair at global route had 5,177
endpoints to mend, against trial 2's 1,735, and had not ended when this record was written.

Open
----

- The ``in_valid`` setup and ``rr_in_valid`` hold window at the tiles' pins, against the clock
  derates apart between the budget's reference and the tiles' clock pins.
- The builder's branches of strip 3 and the end taps' roots over 60 ps.
- The hold at global route of trial 3, and the halfway buffers of ``29071d2`` on a whole tree stage.
- Not run: detailed route, the tile of its next build, TT, mode scan, sign-off.
