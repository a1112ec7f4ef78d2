Top route 5: the first detailed route of the current floorplan, stopped for memory
===================================================================================

The detailed-routing stage on top-cts-10's global-route database (b22945f, over tile-route-7's
views), alone on the machine at a pinned 12 threads (``route_threads``). It is the first detailed
route of the floorplan with the mended west, north and south edges, the grid's V6 cut pitch and the
rebuilt tree. It did not finish: the kernel's out-of-memory killer stopped it in the router's ninth
iteration, so it left no database and no violation report.

Router by iteration
-------------------

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
     - memory
   * - pin access and the fresh global route
     - about 19 min (16 extra iterations, then no overflow)
     - 
     - 6 GB
   * - 0
     - 18 min 26 s
     - 32,201
     - 28.7 GB (32.3 peak)
   * - 1
     - 22 min 52 s
     - 5,810
     - 29.3 GB (33.7 peak)
   * - 2
     - 13 min 47 s
     - 4,904
     - 28.6 GB
   * - 3
     - 8 min 11 s
     - 282
     - 28.5 GB
   * - 4
     - 2 min 4 s
     - 30
     - 28.5 GB
   * - 5 to 8 (guides tiles)
     - 7 to 10 s each
     - 27, 25, 25, 25
     - 28.5 GB
   * - 9 (stubborn tiles)
     - killed after 3 min 40 s, at 60%
     - 25
     - 31 to 47 GB

The 282 violations after iteration 3 were all on M1 to M4 (140 shorts and 37 spacing on M3, 45
end-of-line keep-outs on M2), and the 25 left from iteration 6 on are M3 spacing (15), M3 shorts (9)
and one M4 spacing. None is on M5 to M7, where top-route-3's 206 violations lay against the supply
shapes at the die's edges and beside the tiles, so the edge mends of top-floorplan-1 and the V6 cut
pitch hold as far as the router's count goes. Where the 25 lie is not known, since the router writes its
report only at the end.

Time and memory
---------------

The router's iterations took 66 minutes to reach 30 violations (about 85 with pin access and the
fresh global route), against 4 h 27 min for top-route-3 at eight
threads on the earlier machine: the first two iterations are still the longest (41 minutes
together), evenly spread over the sweep (one to three minutes each tenth). The stubborn-tiles
iteration works on larger regions, and at twelve threads its memory rose by 16 GB in under four
minutes. The stage now runs at eight threads (``route_threads``), as top-route-3 did in 32 GB.

Not run: the ECO stage, the GDS and sign-off on this route.
