Tile ECO 1: timing repair on the routed tile, the DRT-1231 stop mended
======================================================================

Trials of the ECO stage's repair path (``flow/lib/eco.tcl`` with ``eco_route_repair`` 1) on the
routed tile of tile-route-3 (``5_2_route.odb``), in a scratch folder on six threads. The committed
setup keeps repair off, so the tile's database is unchanged by these runs.

Cause of DRT-1231
-----------------

The stop of the earlier trial (``Pin u_sort.g_bank\[5\].s3_word\[61\]_reg/SE does not have access
point``, 20% into the first pass) was not caused by the new hold buffers: the flop did not move, and
none of its 22 neighbours within 1.5 um is new or moved. Its scan-enable net kept its old wire, which
runs along the pin's own M2 track and ends at x = 27.930 um, exactly on the edge of one of the
router's first-pass windows (7 gcells of 0.57 um), while every access point of the pin lies on the
other side. In an ECO's first pass the router takes an old wire end on a pin as that pin's
connection and then looks for the pin's access points in the same window, so it finds none. The
main route never met this, because its first pass starts from the global route's pins.

A scan of the database finds 374 such pins on 282 nets (a wire end away from a via, on one of the
net's own pins, in another gcell than that pin's preferred access point or on a gcell edge), all of
them M2 pins (SE, SI, D) of the SDFH scan flops.

Fix
---

The ECO now removes those nets' wires as well before routing, retries the route up to three times
after removing the wires of a failing pin's cell should DRT-1231 still occur, repairs slew before
timing, and reroutes nets whose pins changed without their cells moving.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - changes
     - nets rerouted
     - detailed route
   * - 0 (before this fix)
     - 322 hold buffers, one threshold swap
     - 4,024
     - DRT-1231 at 20% of the first pass
   * - 1 (same database, retry only)
     - as 0
     - 4,029
     - first run: the same DRT-1231 after 15 minutes; second run: past 30% with no stop (stopped by hand)
   * - 2 (this fix)
     - 3 slew buffers, 323 hold buffers; setup repair found nothing left after them
     - 4,688 (326 changed cells, 2,417 with their neighbours, 282 nets with stray wire ends)
     - no DRT-1231; 10,607, 1,059 and 807 violations after passes 0 to 2 (53, 63 and 42 minutes),
       158 at 80% of pass 3, where the run ended
   * - 3 (this fix, the new cells' neighbours not rerouted; a scratch copy of the stage on eight
       threads)
     - as 2
     - 720 (326 changed cells, 282 nets with stray wire ends)
     - no DRT-1231; 4,858 violations after pass 0 (31 minutes), stopped in pass 1 at the end of the
       session

Before repair the stage read setup -1.18 ps at SS and hold -4.88 ps at FF (TNS -39.3 ps, 330
endpoints, on the tile's own parasitics read from SPEF); after repair, on the tool's estimates, hold
was +4.0 ps. Slack and slew after the ECO's routing were not reached.

The route is now the limit: at about 45 minutes a pass, the eight passes of the stage take as long
as the tile's whole detailed route. Most of the 4,688 rerouted nets of trial 2 are the new cells'
neighbours, which were rerouted as a guess at the DRT-1231 cause that this run ruled out. Without
them (trial 3) the first pass left fewer than half the violations in 60% of the time, so the
committed stage should drop the neighbours next. The 4 ps hold margin takes 323 buffers where
sign-off flags 6 endpoints, which is the other change to try.
