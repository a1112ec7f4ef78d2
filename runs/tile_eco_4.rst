Tile ECO 4: hold repair with cells and a slow clock net, on tile-route-6's routed database
=========================================================================================

The ECO stage on tile-route-6's routed database (``5_2_route.odb`` of b9ef5c3), aimed at the two
misses of its whole sign-off run: hold -1.5 ps at FF on 6 endpoints and one register clock pin at
67.6 ps of slew at TT. Each run took the stage from that database in a build folder of its own on
eight cores, beside the top's trial (top-cts-8) on seven others.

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
moved, gave the net a guide within its own box (M1 to M3, one M4 and M5 step).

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

The router takes every net through its first pass again, whatever was cleared: the pass took
36 minutes, as the main route's first pass does. The route converged in four passes.

The clock net was not mended: its routed wire came out 102 um long (M4 49.0, M3 24.4, M5 19.2, M2
9.8 um). Its guide in the ECO's database is the old one, gcell for gcell: removing a net's wire
does not mark it for the incremental global route, so the router followed the old detour again.
In the scratch session the net had been marked through its moved load. The stage now reconnects one
load of each such net, which marks it (7c11fcd).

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

Run 2 (7c11fcd): hold margin 5 ps, the clock net marked for the global route
----------------------------------------------------------------------------

::

   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 35 hold buffers.
   ECO: 35 cells new, moved or changed, 289 with their neighbours, 622 stray wire ends, 1 slow clock nets, 971 nets rerouted

Run 2's route was under way at the time of this record; its result is added below when it ends.
