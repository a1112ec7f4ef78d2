Top route 8: the current floorplan's first routed database, 34 violations against the grid's M3 landings
=======================================================================================================

The detailed-routing stage of top-route-6 and -7 again, from the same global-route database
(top-cts-11's, over tile-route-7's views), at a pinned eight threads, on f78ff2f, which ends the
router with iteration 5 (``route_iterations``, 19a33e5). For its first 20 minutes, during pin
access and the fresh global route, the tile's tree and global-route stages of tile-cts-3 ran beside
it at eight threads on seven cores (they ended at 10:48, before iteration 0 began at 10:50); the
iterations ran alone. Iterations 0 and 1 still took 31.7 and 39.8 min against top-route-6's 25.2
and 28.5 min, for reasons not found.

The router stopped after iteration 5, as set, and wrote the database (``5_2_route.odb``) and its
violation report: the stage took 8,286 s (2 h 18 min), at most 32.3 GB. The first run of the
current floorplan that writes a routed database.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
   * - pin access and the fresh global route (22 extra iterations, 0 overflow, 1,382,234 um)
     - about 30 min
     - 
   * - 0
     - 31 min 41 s
     - 31,063
   * - 1
     - 39 min 45 s
     - 5,818
   * - 2
     - 21 min 54 s
     - 5,139
   * - 3
     - 11 min 45 s
     - 314
   * - 4
     - 2 min 31 s
     - 46
   * - 5 (guides tiles)
     - 17 s
     - 34

Every count repeats top-route-6's and -7's. 1,208,794 um of wire and 918,932 vias.

The violations
--------------

The report (``reports/5_2_route_drc.rpt``), read by type and place:

- 33 on M3, each between a signal wire and a supply net: 17 shorts (0.018 x 0.034 um) and 16
  spacing faults (0.018 x 0.014 um), 24 against VSS and 9 against VDD. All lie in the switch
  strip, between x = 142 and 577 um and y = 139 and 219 um.
- 1 M4 spacing fault at (1.73, 117.3) um between ``net25073`` and the abstract of ``u_tile0``, at
  the west edge of the first tile.

The grid joins the M2 rails to the M7 straps by via stacks (``add_pdn_connect -layers {M2 M7}``
with ``-cut_pitch 0.078``), whose VIA23 and VIA34 arrays of seven cuts leave a landing on M3 about
0.50 um long and 0.034 um high across the vertical M3 tracks at every crossing of a rail and a
strap. A probe of the routed database (each fault's box against the supply nets' M3 shapes, grown by
40 nm) finds every one of the 33 M3 faults on such a landing, at its top or bottom edge, and no other
supply shape near them: M3 signal wires that end against, or pass, a landing a few nanometres off.
The guides-tiles iterations do not move them, and the stubborn-tiles iterations, which would have
worked on them, ran out of memory (top-route-5 to -7). None lies against the edges' supply shapes of
top-route-3 (design review T7): the mends of the west and north edges and of the V6 cut pitch hold
on the router's count.

The mend in the flow: the ECO stage now removes the wires of every signal net that the report names
(31 nets; the supply nets keep their shapes) and routes them again with its incremental route,
which ends with iteration 5 as the routing stage does (``flow/coal_top/eco.tcl``,
``eco_route_iterations``). The landings themselves, the cause, stay as they are: stacks whose
landings on M3 leave the tracks' ends room, or a keep-out round them for the router, are not yet
tried, and either needs the route again.

Timing on the routed wires
--------------------------

The ECO stage's extraction of this database (its own session, as sign-off's rules) reads, before
any change: setup -90.43 ps at SS (TNS -7,091 ps), hold -26.28 ps at FF (TNS -2,189 ps), 204 pins
over the slew or capacitance limits. The global route's estimate before the router, on its fresh
route without repair, had read -88.99 ps and -30.66 ps. After the first round of threshold swaps
(1,189 to SLVT, 681 to RVT): setup -85.36 ps (TNS -106 ps), hold -21.79 ps (TNS -561 ps), 152 slew
faults. The setup swaps most often touched the port FIFOs' ``head_compares`` and stored words, the
arbiter's ``granted_position`` and the tile grant registers.

The ECO stage on it (top-eco-2)
-------------------------------

On c23b00f (0c3eae9 and d7ac312 changed only comments of the ECO block and script after it started): repair_design put 34 buffers on 84 nets,
hold repair 232 hold buffers; with the 31 named nets, 266 cells new, moved or changed, 1,748 with
their neighbours and 1,103 stray wire ends, 4,130 nets lost their wires. The ECO's detailed route at
eight threads took 60 min at most 34.7 GB: 14,001, 1,459, 1,000, 107, 34 and 28 violations after
iterations 0 to 5. The 28 (``reports/5_3_eco_drc.rpt``): 27 on M3 against VDD or VSS in the switch
strip, 19 of them on the same nets as before and within 0.2 um of the same places (``net27516``, ``net27555``,
``net27706``, ``net28086``, ``_27129_``, ``_32268_``, ...), and the same M4 fault at ``u_tile0``.
So rerouting the nets does not clear them: the router makes the same ends against the same landings
again, and the mend has to be at the landings. The stage then took its
extraction and final threshold swaps and wrote ``5_3_eco.odb`` (4,583 s in all). Its own report
(``reports/5_3_eco_timing.txt``): after the repair and the route, setup -86.38 ps at SS (TNS -119.7
ps) and hold +1.43 ps at FF (TNS 0); after the final swaps setup -86.38 ps (TNS -101.7 ps), hold
+2.40 ps, and 114 pins over the slew limit, the worst at 542.5 ps on the A2 pins of ``_50678_``,
``_52053_``, ``_43499_`` and ``_53426_`` (limit 320 ps). Hold is met on the stage's extraction; the
setup misses and the slew faults are not yet read path by path, and no finish, GDS or sign-off
check has run on it.

Excerpts of top-eco-2's reports: the router's violations after the ECO route
(``reports/5_3_eco_drc.rpt``, grouped by type and layer, the first six by position) and the worst
slew pins on the final wires (``reports/5_3_eco_timing.txt``, ps)::

    28 violations
    14 ('Metal Spacing', 'M3')
    13 ('Short', 'M3')
    1 ('Metal Spacing', 'M4')
    Metal Spacing          M4  (   1.729, 117.312)-(   1.800, 117.336) inst:u_tile0 net:net25073
    Metal Spacing          M3  ( 166.932, 154.139)-( 166.950, 154.153) net:VSS net:net27516
    Short                  M3  ( 171.828, 140.923)-( 171.846, 140.957) net:_10442_ net:VDD
    Metal Spacing          M3  ( 176.868, 160.127)-( 176.886, 160.141) net:VSS net:net27555
    Metal Spacing          M3  ( 197.496, 163.319)-( 197.514, 163.333) net:VSS net:net27578
    Metal Spacing          M3  ( 227.088, 170.387)-( 227.106, 170.401) net:VSS net:net27688

    Pin                                    Limit    Slew   Slack
    ------------------------------------------------------------
    _50678_/A2                            320.00  542.47 -222.47 (VIOLATED)
    _52053_/A2                            320.00  542.24 -222.24 (VIOLATED)
    _43499_/A2                            320.00  541.69 -221.69 (VIOLATED)
    _53426_/A2                            320.00  541.05 -221.05 (VIOLATED)
    _54702_/B2                            320.00  528.49 -208.49 (VIOLATED)

Pictures of the ECO's database, drawn from a DEF written from ``5_3_eco.odb`` (not committed):
``doc/images/coal_top_eco2_congestion.png`` (``scripts/congestion_picture.py``, the same layers and
track pitches as ``make top-congestion-picture``: 721 x 226 bins of 1 um, busiest bin 94%, 6 bins
at 90% or more; the picture is busiest in the switch strip's centre under the north ports) and
``doc/images/coal_top_eco2_final.png`` (``scripts/layout_picture.py`` with the DEF, as the placement
pictures are drawn; its LEF list has no RVT cells and no tile abstract, for which klayout creates
dummy macros). ``make top-picture`` and ``make top-congestion-picture`` need the finish stage and
the GDS, which were not run.
