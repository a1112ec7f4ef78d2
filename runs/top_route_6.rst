Top route 6: top-cts-11's global route detail-routed at eight threads, stopped for memory
=========================================================================================

The detailed-routing stage on top-cts-11's global-route database (the tree with launch groups up to
60 ps ahead of the balance target, over tile-route-7's views), alone on the machine but for tree
stage trials of the tile at four threads (tile-cts-3), at a pinned eight threads
(``route_threads``), on f57cb19. The tree stage's and global route's databases were top-cts-11's own,
built on 153c2e4 with the lead set as fa90c53 commits it: the two differ from f57cb19 only in the
comments of the clock block and in the detailed route's thread count, which neither stage reads,
so their hash stamps were written for f57cb19's text instead of building them again. Like top-route-5
at twelve threads, the run was killed by the kernel's out-of-memory killer in the router's first
stubborn-tiles iteration and left no database and no violation report.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
     - memory (peak)
   * - pin access and the fresh global route (23 extra iterations, 0 overflow, 1,382,234 um)
     - about 29 min
     - 
     - 6 GB
   * - 0
     - 25 min 13 s
     - 31,063
     - 28.9 GB (31.4)
   * - 1
     - 28 min 27 s
     - 5,818
     - 29.6 GB (32.5)
   * - 2
     - 18 min 44 s
     - 5,139
     - 29.0 GB
   * - 3
     - 10 min 17 s
     - 314
     - 28.3 GB
   * - 4
     - 1 min 58 s
     - 46
     - 28.3 GB
   * - 5 and 6 (guides tiles)
     - 12 s and 11 s
     - 34, 34
     - 28.3 GB
   * - 7 (stubborn tiles)
     - killed after about 4 min, at 40%
     - 34
     - 30.3, 30.7, 33.1, 41.3 GB at 10 to 40%, then 49 GB

The 34 left from iteration 5 on: M3 metal spacing 16, M3 shorts 17, M4 metal spacing 1. None is on
M5 to M7. Where they lie is not known, since the router writes its report only at the end.

At eight threads as at twelve, the stubborn-tiles iteration is the one that runs out of memory,
while the iterations before it hold 28 to 32 GB; the thread count was not the cause. The router now
was then given seven iterations (``route_iterations`` 7, in a block of the top's setup of its own,
9a71099), so that the database and the violation report would be written; top-route-7 showed that
the router runs the iteration so numbered too, and the flow now gives 5 (19a33e5).

The global-routing estimate that the stage reports before the detailed route (the fresh global
route, no repair): setup -88.99 ps (TNS -36,763 ps), hold -30.66 ps.
