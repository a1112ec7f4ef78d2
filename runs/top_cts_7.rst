Top clock tree 7: halfway buffers, repair margins and tap repeaters
===================================================================

Trials of the top from its floorplan over tile-route-5's views (the tile with the 0.12 um pin
clearance), on seven cores beside the tile's rebuild (tile-route-6). None is detail-routed; every
figure below is on placement or global-route estimates.

Trial 1: the flow of 23c2720
----------------------------

What changed against top-cts-6's trial 3: the slot gates' branches more than 60 um apart get a
buffer halfway (29071d2), and placement and global-route repair run at a 20% slew and capacitance
margin with nets held to 32 loads, as in the tile (the top's routed slew misses of top-eco-1 were a
78-load net and 108 to 133 um wires that had left placement under the old 10% margin).

The floorplan over tile-route-5's pins passes ``make top-pin-check`` on every item: the links
between tiles least 0.122 um (rr_data_chain[1067] on M6), tile pins on the links 0.122 um, south
pins 0.171 um and their paths 0.163 um, north pins 0.109 um and their paths 0.147 um, and no supply
shape within 0.5 um of a west or east pin; the bad case fails as it must. The 28 link pins of
top-floorplan-1 at 0.058 um are gone.

.. list-table::
   :header-rows: 1

   * - figure
     - top-cts-6 trial 3
     - top-cts-7 trial 1
   * - placement repair: fanout, slew, capacitance nets; buffers
     - (no fanout limit)
     - 320, 38, 5; 1,981 buffers
   * - balance pads; registers' arrivals at SS after it (min, median, max)
     - 1,334
     - 1,658; 619.6, 676.6, 708.2 ps (18 groups held back by their launch slack)
   * - tree stage: hold endpoints, hold buffers, hold after
     - 5,177 at global route (unfinished)
     - 6,097, 1,442, -6.85 ps (``u_tile0/rr_in_valid``)
   * - tree stage: setup after repair
     - 
     - -3.01 ps (``in_valid[0]``)
   * - own clock script after the tree (skew with the tiles' flops, SS / TT / FF)
     - 59.5 / 44.9 / 40.4 ps
     - 84.5 / 64.4 / 53.1 ps
   * - own clock script: worst slew at SS, pins over 60 ps
     - 86.7 ps, 55
     - 82.8 ps, 12
   * - global route: overflow, use
     - 
     - 0, 22.1%
   * - global route before repair: setup, TNS, hold
     - -115.8, -70,901, -74.0
     - -100.5, -141,534, -31.1
   * - global route after repair: setup, TNS, hold
     - -8.2 (3 endpoints)
     - -13.2, -534.9, -11.4 (16 hold buffers)

12 tree pins read over 60 ps against trial 3's 55. The halfway buffers are the change aimed at
those pins, but the views and the repair margins changed in the same run, so the count is not the
halfway buffers' alone. What is left:

- the end taps' nets: ``clk_strip_7_7_net28757`` (two loads over 29.9 x 43.5 um, 82.8 ps at the
  builder's root) and ``clk_strip_0_0_net28740`` (22.2 x 44.3 um, 72.7 ps), since the taps are put
  back on the trunk after the tree builder has moved them towards their sinks;
- the builder's root net of strip 2's registers (eight loads over 28.9 x 14.6 um, four of them the
  balance's pads, up to 68.7 ps);
- two memory-port gate branches of 57.7 and 57.2 um, under the 60 um reach, at 61.3 and 60.1 ps.

The skew got worse: the earliest registers (572.4 ps at SS against a mean of 625.4) are input
buffer 4's storage words behind gate leaves 279, 309 and 339, groups that the balance held back
because their launch paths (storage to the memory ports' FIFOs) have little setup slack. The
setup misses after the global route's repair are such strip paths: the reset pipeline's last stage
to the slot gates' enables (-13.2 ps), ``tile_grant`` to the ports' head compares (-12.4 ps), and
``read_row`` to the port FIFOs (-11.5 ps).

The window at the tiles' single-bit inputs (SS setup, FF hold, on the tree stage's database):

::

   rr_in_valid -> u_tile0   setup +8.7 ps   hold -10.4 ps
   in_valid[0] -> u_tile0   setup +4.8 ps

Both inputs count from the same reference, ``input_slice[5]...storage[0].word[0].stored[0]_reg``,
whose clock comes 666.5 ps late at SS through the strip chain, eight trunk levels, three builder
levels, four balance pads, a slot gate and its leaf, while the tile's clock pin comes 374.8 ps
early over the tile trunk. The two paths share only ``clk_root``, and OpenSTA reports no
reconvergence credit for an input delay counted from a reference pin. The 5% derates on about
650 ps of latency on each side take about 50 ps of the 10 ps (``rr_in_valid``: 455 ps in the
tile against 445 at the top) or 50 ps (``in_valid``: 450 against 400) that the budgets leave for
the feed-through, so ``rr_in_valid`` cannot take a hold buffer without a setup miss. These are
placement estimates on the platform's clock resistance (51 ohm/um, against M5's 19), which the
routed tree does not have; the window must be judged on extracted wires.

Trial 2: tap repeaters and a shorter reach (02456c2)
----------------------------------------------------

A tap net whose farthest load lies more than ``clock_trunk_span`` (45 um) from its tap, once the
taps stand on the trunk again, gets a BUFx16f halfway between the tap and the middle of its loads,
and the slot gates' branches pair from 50 um on (``clock_gate_reach``). The tree stage alone was
run, from trial 1's placement, in a build folder of its own on five cores::

   clock trunk: tap net clk_strip_0_0_net28740 reaches 65.9 um, repeater at (51.9, 158.3)
   clock trunk: tap net clk_strip_7_7_net28757 reaches 73.6 um, repeater at (667.4, 158.4)
   clock trunk: 2 tap repeaters

.. list-table::
   :header-rows: 1

   * - figure (tree stage, placement estimates)
     - trial 1
     - trial 2
   * - balance pads; arrivals at SS (min, median, max)
     - 1,658; 619.6, 676.6, 708.2 ps
     - 1,743; 638.4, 680.5, 720.0 ps (23 groups held back)
   * - hold endpoints, hold buffers; setup and hold after repair
     - 6,097, 1,442; -3.01 / -6.85 ps
     - 5,405, 4,891; +1.47 / -20.87 ps (TNS -65.8 ps)
   * - own clock script, skew with the tiles' flops (SS / TT / FF)
     - 84.5 / 64.4 / 53.1 ps
     - 80.7 / 61.4 / 52.8 ps (own registers 76.9 / 55.4 / 46.8)
   * - own clock script, worst slew at SS; pins over 60 ps
     - 82.8 ps; 12
     - 68.8 ps; 6

The tap repeaters and the shorter reach removed the end taps and the memory-port branches from the
list. The six pins left over 60 ps are all loads of one net, the builder's root net of strip 2's
registers (``clknet_0_clk_strip_2_2_net28744_regs``, eight loads over 30.4 x 14.8 um, four of them
the balance's pads). The skew is still set by the groups that the balance holds back for their
launch slack (input buffer 4's storage words at 589.7 ps).

Trial 3: upsizing the drivers of slow clock nets (733d26f), dropped
------------------------------------------------------------------

A third tree stage upsized a clock buffer whose net read over 60 ps after the balance. It took the
strip 2 root from BUFx12f to BUFx16f (76.4 ps) and then BUFx24 (75.9 ps), and the own script then
read the same 68.7 ps at ``clkbuf_3_7_0_clk_strip_2_2_net28744_regs/A`` and the same skew (80.7 ps
at SS) as trial 2: the net's slew is in its wire, on the platform's clock resistance, not in its
driver. The change was taken out again; splitting that net, or hanging the balance's pads below the
builder's buffers instead of on its root net, is the next step.

Open
----

- The skew from groups held back by their launch slack, and the strip paths behind them.
- The ``in_valid`` / ``rr_in_valid`` window, to be judged on extracted wires.
- Hold repair at global route takes over an hour on one thread and mends little (16 buffers) once
  setup is tight.
- Not run: detailed route, TT and FF repair figures, mode scan, sign-off.
