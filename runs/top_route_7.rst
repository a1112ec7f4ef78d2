Top route 7: the router given seven iterations, stopped for memory again
========================================================================

The detailed-routing stage of top-route-6 again, from the same global-route database (top-cts-11's),
alone on the machine at a pinned eight threads but for one CI run in its first 20 minutes (pin
access and the fresh global route), on 9a71099, which gives the router
``-droute_end_iter 7`` (``route_iterations``) so that it would stop before its first stubborn-tiles
iteration and write its database. The global-route stage's hash stamp was written for 9a71099's
text by hand: the change moved the detailed route's two settings out of the block that the global
route's stamp reads into a block of their own, and the global route reads neither.

Every iteration repeated top-route-6's count (31,063, 5,818, 5,139, 314, 46, 34, 34), which shows
the router's result repeating at a fixed thread count; times were 24 min 45 s, 31 min 2 s, 23 min,
13 min 2 s, 2 min 40 s, 13 s and 9 s, at most 32.2 GB. The router then ran the iteration numbered
7 as well, its first stubborn-tiles iteration, which grew from 30.1 GB at 10% to 40.9 GB at 40% in
five minutes and was killed by the out-of-memory killer at 49 GB, as in top-route-6. No database
and no violation report were written.

So ``-droute_end_iter`` names the last iteration that runs, not the count. The flow now gives 5
(19a33e5): the last guides-tiles iteration, after which top-route-6 and this run both had 34
violations. Not run: that setting, the ECO, the GDS and sign-off on the current floorplan. The run
took about 2 h 8 min from the start of the stage to the kill, which left no time in this session
for another.
