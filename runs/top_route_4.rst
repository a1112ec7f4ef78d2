Top route 4: the new tree and the edge mends, from the floorplan to global routing
==================================================================================

The top with the flow of commit 8af4219, from its floorplan on, over the tile of tile-eco-2 (its
LEF abstract and its three timing views, one corner a session), in a build folder of its own, the
synthesized netlist and scan swap of top-route-2 kept (their hashes unchanged but for the tile
LEF, whose new RVT implant obstructions reran the scan swap). What is new against top-route-3:

- the tree of top-cts-4 (commit 17eb206): each slot gate in the middle of its leaf buffers, and the
  balance holding back pads beyond a launching register's slack;
- the grid's M2-to-M7 via stacks at a cut pitch of 0.078 um (V6 spacing), and the margin straps on
  the side of the margin away from the die edge (design review T7);
- the north pins off the core straps, the tiles' scan pins among them: the least space from a
  north pin's edge to a strap's edge is 0.076 um (0.236 um of overlap before, on
  ``scan_in[17]``), checked on ``2_floorplan.odb``;
- the ECO stage's parasitics and threshold swaps (not reached in this run).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures
   * - floorplan
     - 9 min
     - pdngen connects every shape of VDD and VSS; 5,010 pins face tile pins, 1,224 at the north
       centre; 360 feed points a rail
   * - global placement, scan stitch, repair, detailed placement
     - 15 min
     - setup +14.4 ps, hold +16.3 ps (ideal clocks)
   * - clock tree
     - 15 min
     - 221 leaf groups balanced in two rounds (66 padded, then 5; 34 held back by their launch slack);
       setup -2.5 ps and hold +1.9 ps after repair, 581 hold buffers (3,550 on top-cts-4's global
       route)
   * - global route
     - 38 min
     - no overflow (M2 21%, M3 19%, M4 28%, M5 7%, M6 24% of their resources; 1,213,662 um);
       before repair setup -58.1 ps (72 endpoints, TNS -1.70 ns) and hold -51.1 ps (1,266
       endpoints, TNS -2.90 ns), after it setup +0.01 ps and hold +4.0 ps, with 46 slew buffers, 25
       setup buffers, 80 resized cells and 1,414 hold buffers (3,550 on top-cts-4's trial); 60%
       utilization after legalization (largest move 1.8 um)

The first global route was taken by the out-of-memory killer during its hold repair, with four
other runs on the machine; it ran again with the others' memory freed. The tile's ECO stage ran
again with the flow of commit eed07a0 (``vt_swap.tcl`` now in its hash) and gave a byte-identical
database and views, so every stamp of this build, the tile's and the top's, matches that commit
through the global route. The fix of ``vt_swap.tcl``'s slew guard made after this run changes the
ECO stage's hash, so the tile's ECO stage runs again first (about 12 minutes; its swaps took no
slew guard's undo on the tile). The next step is the detailed route from ``5_1_grt.odb``.

The detailed route is the open step (about 4.5 hours on eight threads for top-route-3), and with it
whether the edge mends clear the router's 206 violations and sign-off's 98 traced shorts at the
north edge.
