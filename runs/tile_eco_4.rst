Tile ECO 4: hold repair with cells and a slow clock net, on tile-route-6's routed database
=========================================================================================

The ECO stage on tile-route-6's routed database (``5_2_route.odb`` of b9ef5c3), aimed at the two
misses of its whole sign-off run: hold -1.5 ps at FF on 6 endpoints and one register clock pin at
67.6 ps of slew at TT. Run 1 took the stage from that database in tile-route-6's own build folder
(its results kept aside first), run 2 in a copy of the folder up to the routed database, each on
eight cores, beside the top's trial (top-cts-8), probes and a CI run on the other seven.

What the stage now does (d0d44a6, 7c11fcd)
------------------------------------------

- A clock net with a pin over ``eco_clock_slew_limit`` (60 ps, at the worst corner on the stage's
  extraction) is routed again.
- With ``hold`` in ``eco_route_repair`` the threshold swaps run first, then hold repair with cells
  at ``eco_hold_margin`` on what the swaps leave, then the legalization and incremental route as
  before, the extraction, and the swaps again on the new wires.
- The route may take twelve passes (eight before).

Cause of the clock pin's slew
-----------------------------

The register ``u_ingress.g_lane[7].s0_word[43]_reg`` hangs on the leaf net
``clknet_3_2_0_u_ingress.g_lane[7].s0_clk``: a BUFx8 at (25.9, 8.4) um driving five registers
between x = 15.4 and 37.3 um, y = 4.9 to 8.1 um, and one of the tree's dummy loads. Its routed wire
is 99 um long (M4 45.8, M3 22.2, M5 20.3, M2 9.4, M6 1.5 um, 58 vias) in a box of 22 x 4 um, and
its global-route guide already runs up to y = 23 um and back around the ingress pin band. At SS the
driver's output reads 46.7 ps and the far register 74.7 ps, 18.5 ps of wire delay; at TT 30.6 and
65.5 ps. So neither the driver's size nor its threshold flavour mends it: the wire must be routed
again. An incremental global route of the routed tile in a scratch session, with this net's load
moved to another net, gave the net a guide within its own box (M1 to M3, one M4 and M5 step).

Run 1 (d0d44a6): hold margin 3 ps
---------------------------------

::

   ECO: clock net clknet_3_2_0_u_ingress.g_lane\[7\].s0_clk reads 77.5 ps at its slowest pin, over 60.0 ps: rerouted
   VT swap after hold: setup -8.9 ps at SS, hold -2.0 ps at FF, 0 slew violations
   [INFO RSZ-0046] Found 23 endpoints with hold violations.
   final |       0 |      23 |            0 |    +0.0% |   3.119 |   0.000 | rr_out_data[52]_reg/D
   ECO: 23 cells new, moved or changed, 203 with their neighbours, 622 stray wire ends, 1 slow clock nets, 839 nets rerouted
   ECO route: 0 violations
   VT swap before: setup -9.1 ps at SS, hold 0.2 ps at FF, 0 slew violations

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - extraction, first swaps, repair, legalization
     - about 12 min
     - 23 hold buffers (max displacement 8.3 um)
   * - detailed route passes 0 to 3
     - 36, 35, 20 and 18 min (1 h 49 min with pin access)
     - 2,519, 695, 607, 0 violations; 18.0 GB peak
   * - whole stage
     - 7,516 s
     - setup -9.1 ps at SS (``in_valid`` at the flow's 510 ps alone), hold +0.24 ps at FF

The router read 520,347 guide boxes, far more than the cleared nets' own, and its first pass took 36 minutes, about as
long as the main route's first pass, whatever was cleared; whether it reroutes the untouched nets
is not established. The route converged in four passes.

The clock net was not mended: its routed wire came out 102 um long (M4 49.0, M3 24.4, M5 19.2, M2
9.8 um). Its guide in the ECO's database is the old one, gcell for gcell: removing a net's wire
does not mark it for the incremental global route, so the router followed the old detour again.
In the scratch session the net had been marked through its moved load. The stage then reconnected
one load of each such net in the hope that this marks it (7c11fcd); run 2 showed that it does not.

Whole sign-off run (``signoff run signoff/coal_tile.toml --record``, 2,396 s on cores shared with
the run below)::

   SIGNOFF FAIL coal_tile (not signed off): 25 passed; failed: slack; open: clocks
   FAIL  slack        30 of 31 items passed
         fail pending/*: nothing fails under the pending row coal_tile:slack: remove the row
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 75.338 ps (at most 60), u_ingress.g_lane[7].s0_word[43]_reg/CLK; 1 of 6373 pins over
         (the same in mode scan)
   figures: setup_slack_ns=0.008386 hold_slack_ns=0.000241 power_mw=32.931 cell_area_um2=6349.9

Every slack item passes: setup +8.4 ps at SS, hold +0.24 ps at FF. The worst hold path ends at
``u_ingress.g_lane[7].s0_word[43]_reg/D``, the register on the slow clock net, whose clock comes
23.1 ps after its driver. Routing, DRC, LVS, IR, electrical, power and the rest pass. The clocks
check fails on the same pin at 75.3 ps (67.6 ps in tile-route-6).

Run 2 (7c11fcd): hold margin 5 ps, a load of the clock net reconnected
----------------------------------------------------------------------

::

   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   ECO: 35 cells new, moved or changed, 289 with their neighbours, 622 stray wire ends, 1 slow clock nets, 971 nets rerouted

   ECO route: 0 violations
   VT swap before: setup -9.1 ps at SS, hold 2.5 ps at FF, 0 slew violations
   VT swap after hold: setup -9.1 ps at SS, hold 4.7 ps at FF, 0 slew violations

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - detailed route passes 0 to 6
     - 35, 35, 16, 15 min, then under 2 min each (1 h 44 min with pin access)
     - 3,000, 715, 648, 4, 1, 1, 0 violations; 18.6 GB peak
   * - whole stage
     - 7,814 s
     - setup -9.1 ps at SS (``in_valid`` at the flow's 510 ps alone), hold +4.7 ps at FF after 37
       swaps to RVT and 15 to SLVT

The clock net was not mended this time either: its guide in the ECO's database is the same 108
boxes as before, and its wire 102 um (M4 49.0, M3 24.2, M5 19.2, M2 9.6 um). The incremental global
route keeps the guide of a net whose pins stay in their gcells, so reconnecting a load does not
mark it. In the scratch session the net's guide changed because one of its loads had been moved to
another net. The comments of the stage say so now; the reconnection stays in the code as it ran.

Whole sign-off run (``signoff run signoff/coal_tile.toml --record``, 1,358 s to its last check on
eight cores)::

   SIGNOFF OPEN coal_tile (not signed off): 26 passed; open: clocks
   PASS  slack        30 of 30 items passed
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 73.786 ps (at most 60), u_ingress.g_lane[7].s0_word[43]_reg/CLK; 1 of 6373 pins over
         (the same in mode scan)
   figures: setup_slack_ns=0.007573 hold_slack_ns=0.005004 power_mw=32.936 cell_area_um2=6350.8

Every other check passes: slack (setup +7.6 ps at SS, hold +5.0 ps at FF), electrical, routing,
DRC, LVS, IR, power, equivalence, gate-level simulation, bench, coverage and mutants. The one miss
left is the clock pin, 73.8 ps at TT against 60 ps. Worst paths in sign-off's reports::

   setup, func, SS: u_ingress.g_lane[3].s0_word[53]_reg -> u_sort.g_bank[2].s1_element[39]_reg   +0.0076 ns
   hold,  func, FF: u_ingress.g_lane[5].skid_word[47]_reg -> u_ingress.g_lane[5].s0_word[47]_reg  +0.0050 ns
                    (arrival 0.1680, required 0.1630: CRPR -0.0079, library hold 0.0060)

The layout pictures ``doc/images/coal_tile_final.png`` and ``doc/images/coal_tile_congestion.png``
are of this run (``scripts/layout_picture.py`` and ``scripts/congestion_picture.py`` on its final
GDS and DEF): busiest 1 um bin 98%, 9 bins at 90% or more, along the south and north pin edges.

The project's own checks on this tile:

- ``scripts/clock_skew.tcl`` fails: skew 68.8 ps at SS; slew 83.4 / 73.8 / 69.8 ps at SS / TT / FF,
  all at ``u_ingress.g_lane[7].s0_word[43]_reg/CLK``.
- ``scripts/slvt_share.tcl`` passes: 1,096 SLVT of 46,348 cells (2.36%).
- ``scripts/scan_shift.sh`` passes: 8 chains of 794 to 797 flops shift zeros, ones and random bits
  (161 s).

Findings
--------

- Hold repair with cells after the swaps works on the routed tile: 23 to 35 buffers, a route that
  converges in four to seven passes, and hold at FF +0.24 ps (3 ps margin) or +4.7 ps on the
  stage's extraction (5 ps margin).
- The ECO's first route pass takes as long as the main route's (35 minutes for 839 to 971 cleared
  nets), so a routed ECO costs about two hours on this tile.
- Clearing a net's wire, or reconnecting its load, does not give it a fresh global-route guide. The
  slow clock net needs its pins changed: moving ``u_ingress.g_lane[7].s0_word[43]_reg/CLK`` (at
  15.4, 7.6 um) to ``clknet_3_0_0_u_ingress.g_lane[7].s0_clk``, whose BUFx8 of the same gate and
  level stands 2.6 um away at (17.9, 8.4 um), leaves the slow net's other loads at x = 33 to 37 um
  beside their driver. Not yet made.
