Tile route 2: global routing with M2 and M3 reserved
====================================================

The global-route and detailed-route stages of tile-route-1 were run again on the same clock-tree
database with the layer adjustments of commit 091750e (M2 0.6, M3 0.45, M4 0.25, M5 0.15, M6 0.15),
which keep more of the pin-access layers free.

.. list-table::
   :header-rows: 1

   * - stage
     - tile-route-1 (0.3, 0.25 on M2 to M6)
     - tile-route-2
   * - global route, setup before repair
     - -78.9 ps
     - -63.1 ps
   * - global route, after repair (setup, hold)
     - +0.2 ps, +4.0 ps
     - +0.3 ps, +3.4 ps (97 buffers, 31 resized, 281 hold endpoints)
   * - fresh global route of the repaired placement (setup, hold)
     - -12.1 ps, +0.2 ps
     - -6.2 ps, -7.8 ps (TNS -24 and -155 ps)
   * - demand on M2, M3 / M5, M6 (tracks)
     - 129,801, 201,491 / 39,705, 26,200
     - 84,841, 162,761 / 83,247, 46,676
   * - overflow
     - 0
     - 0, after 71 extra iterations (10 minutes)
   * - stage times
     - 592 s global route stage
     - 1,269 s global route stage

Global routing now takes twice as long, because the router needs many more rip-up passes to fit the
reserved layers. The hold misses at the fast corner after the fresh global route are for the ECO
stage, which repairs on extracted parasitics after detailed routing. Whether detailed routing runs
faster than the 25 minutes a pass of tile-route-1 was not known when this record was written: the
run was still in its first detailed-routing pass. Twenty minutes into that pass it stood at 70% with
5,003 violations, where tile-route-1 had 7,334 at the same point::

   Completing 60% with 5003 violations.
   Completing 70% with 5003 violations.
