Tile route 7: the tile rebuilt from synthesis, signed off
=========================================================

The tile from synthesis to GDS on the flow of 32fca79, on a new machine whose build folder started
empty. The flow up to the ECO stage is tile-route-6's (b9ef5c3), and the ECO stage carries both
edits made since: the slow clock leaf net's far register moved to the next leaf net (tile-eco-5)
and hold cells on the valid registers' D pins (58db349). Eight threads, with the detailed route and
the ECO's route at a pinned 14 (``route_threads``).

The rebuild repeats tile-route-6 figure for figure wherever both were read: 3,457 hold buffers in
the tree stage, -29.77 / +2.98 ps after the global route's repair (``in_valid`` at the flow's
510 ps budget), 155 units of overflow in the detailed-routing stage's fresh global route, and the
router's violations by iteration (13,350, 2,267, 1,498, 56, 10, 8, 8, 0): at 14 threads the router
gave the same count in every iteration as at eight (the databases were not compared byte for byte).

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - extracted, before the swaps
     - setup -35.3 ps at SS, hold -11.9 ps at FF, no pin over the slew or capacitance limits
   * - first threshold swaps
     - -8.9 / -2.0 ps
   * - slow clock nets named
     - ``clknet_3_2_0_u_ingress.g_lane[7].s0_clk``, 77.5 ps at its slowest pin
   * - edits and hold repair
     - the far register moved to ``clknet_3_0_0``; five valid hold cells; 34 hold buffers
   * - nets rerouted
     - 1,079 (325 cells with their neighbours, 622 stray wire ends)
   * - route
     - 2,990, 746, 656, 2, 1, 1, 0 violations in seven passes (10, 11, 6, 5 min, then under 2)
   * - after the route and the last swaps
     - setup -9.4 ps at SS (``in_valid`` at 510 ps alone), hold +4.8 ps at FF

Run time on this machine: synthesis 49 s, global placement 268 s, tree stage 240 s, global route
648 s, detailed route 3,351 s with its fresh global route (18.4 GB peak), ECO stage 2,477 s
(20.5 GB peak), three timing views 92, 88 and 93 s.

Sign-off
--------

Whole run on the final GDS (``signoff run signoff/coal_tile.toml --record``, 895 s, six checks at a
time on seven cores)::

   SIGNOFF PASS coal_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=6351.2 wire_length_um=2.9472e+05 power_mw=32.925 period_ns=0.889
            setup_slack_ns=0.006267 hold_slack_ns=0.005014 timed_endpoints=26836

.. list-table::
   :header-rows: 1

   * - item
     - tile-eco-4 run 2
     - tile-route-7
   * - setup at SS, hold at FF
     - +7.6 ps, +5.0 ps
     - +6.3 ps, +5.0 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 73.8 ps at ``u_ingress.g_lane[7].s0_word[43]_reg/CLK``
     - 36.7 ps at ``u_ingress.g_lane[1].skid_word[65]_reg/CLK``
   * - port registers from their mean (limit 44.45 ps)
     - pass
     - 35.0 ps at SS, 25.4 at TT, 19.8 at FF
   * - worst slew, capacitance (limit 0.32 ns)
     - pass
     - 0.271 ns at SS, 10.9 fF at FF
   * - static IR drop (limit 0.8%)
     - pass
     - 0.37% on VDD, 0.41% on VSS
   * - power at TT, workload activity
     - 32.9 mW
     - 32.9 mW
   * - routing, DRC (258 rules), LVS
     - pass
     - pass

Worst paths in sign-off's reports::

   setup, func, SS: u_ingress.g_lane[3].s0_word[53]_reg -> u_sort.g_bank[2].s1_element[39]_reg   +0.0063 ns
   hold,  func, FF: u_compact.g_bank[4].s5_word[46]_reg -> u_boundary.g_bank[4].s6_word[46]_reg +0.0050 ns

The project's own checks on this tile
-------------------------------------

- ``scripts/slvt_share.tcl`` passes: 1,081 SLVT of 46,352 cells (2.33%).
- ``scripts/scan_shift.sh`` passes: 8 chains of 794 to 797 flops shift zeros, ones and random bits
  back out (90 s), and both bad cases fail as they must.
- ``scripts/reset_x.sh`` passes on the RTL and the synthesized netlists of both levels, and the
  bad case fails as it must.
- ``scripts/clock_skew.tcl`` fails on skew alone: 68.5 ps at SS (189.1 to 257.6 ps), 50.7 at TT,
  40.8 at FF, against 60 ps at every corner. Slew passes at every pin of the tree: 55.0 ps at SS
  (``clkbuf_0_clk/A``), 44.4 at TT, 42.4 at FF. Tile-route-6 read 67.6 ps at SS on the same tree.

The layout pictures ``doc/images/coal_tile_final.png``, ``doc/images/coal_tile_congestion.png`` and
``doc/images/coal_tile_place.png`` are of this run (``make tile-picture``): busiest 1 um bin 98%,
10 bins at 90% or more, along the south and north pin edges.

The skew is the tree's own: the earliest registers are the boundary stage's gated bank 5 (about
204 ps at SS on the ECO's extraction) and the latest the single control flops of staging, drain and
admission (about 276 ps), which the tree builder balanced through its delay buffers. Mending it
means building the tree again, and with it the route; it is not done in this run.
