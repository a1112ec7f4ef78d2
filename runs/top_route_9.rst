Top route 9: repair on the router's own global route, and the west margin's read-return chains
===============================================================================================

The top with the current RTL over tile-route-8's views, from top-cts-12's global-route database
(``5_1_grt.odb``, 3cf54bc), through the route-repair stages to the detailed route and the ECO. The
stages ran at eight threads on cores 7 to 14 (route repair, legalization) and twelve on cores 3 to
14 (detailed route, ECO), by ``make`` from the committed flow unless a step says otherwise.

Why the repair moved onto the router's route
--------------------------------------------

Top-cts-12's global-route stage ended its repair at setup +0.08 ps and hold -22.70 ps on its own
estimates. A fresh route of the same database with the flow SDC after pin access, which is what
the routing stage made before its detailed route, read setup -89.16 ps at SS (TNS -25,005.6 ps) and
hold -22.87 ps at FF (TNS -32,543 ps), the same pattern as top-route-8 (-88.99 ps before its
route). A probe without pin access and with the plain SDC read -148.2 ps: input buffer 7's
``read_row[0]`` into ``memory_port[0].u_port_fifo.entry[1].stored[138]``, where an OAI22x1
(``_48634_``, 247 ps) drives ``net18023``, five loads over about 115 um routed on M2 and M3. With
the new cells in place the router takes other ways than the stage's own route did, so the repair
has to work on the route that the router then follows.

The route-repair stage (``flow/coal_top/route_repair.tcl``, e2e0dbc and 6c20248) routes the
database once after pin access, repairs on those routes and writes the repaired placement
(``5_2_0_repaired.odb``). On that route, repeatable at eight threads (two runs alike):
``repair_design`` put 177 buffers on 153 nets; setup repair took 1,159 endpoints from -81.05 ps to
-15.02 ps (4 endpoints left, the worst ``input_slice[3].u_input_buffer.storage[3].word[3]``'s slot
gate enable; 17 buffers removed, 288 cells resized of which 186 threshold swaps, 32 inserted, 1
clone, ``RSZ-0062``). A probe that ran hold repair alone on the fresh route converged (173 buffers,
+4.01 ps), where the global-route stage had stopped after 9 buffers (``RSZ-0064``) on its own
estimates.

Two ways that did not serve, and were left:

- An incremental route of legalization's moves (``global_route -end_incremental``) was still in
  its maze iterations (``FastRouteCore::mazeRouteMSMD``, one thread) after 80 minutes, where a whole
  route takes about ten. It was stopped.
- A second whole route in the same session after legalization ran 25 minutes and printed over a
  thousand ``EST-0026`` warnings (the resizer's estimate missing routes to pins) on nets that repair
  had not touched. Legalization and its route now run in a stage of their own
  (``flow/coal_top/route_legal.tcl``), from pin access of their own.

The west margin
---------------

The first full run of the stage (e2e0dbc's script, scratch folder) let hold repair work on every
endpoint. It took hold from -22.87 ps (2,600 endpoints, the worst ``u_tile3/in_addr[39]``) to
-13.37 ps (TNS -38.26 ps, ``u_tile0/rr_in_valid``); its table counts 25 buffers, yet the west
margin alone gained 263 HB4xp67 cells: each of the 257 read-return bits got a second one. The
margin is 1.6 um wide between the die edge and the first tile, with the edge taps at x = 0 and
1.458 um, so a row holds three cells of 0.378 um. The bits' pins span y = 71.3 to about 126.5 um
(0.16 to 0.26 um apart), so the 771 cells of three-cell chains fill every row from about y = 60 to
135 um. Before repair (``5_1_grt.odb``) the margin held 257 port buffers, 257 HB4xp67 and 1,291
taps (546 taps between y = 60 and 135 um, 4 or 5 cells in most rows); after, 259, 520 and 1,291.
Legalization (maximum displacement 8.0 um, 9,792 um in all) moved chains off their pins' rows
(``input25713`` from y = 73.44 to 66.15 um), and the route after it left 131 units of overflow in
82 cells, up to 8 in a cell: 130 in the margin and at the first tile's west edge at x = 1.71 to
4.56 um (capacity 0 over the tile), and one near (627.6, 9.7) um. The most named nets were the port
buffers' outputs into ``u_tile0`` (``net25713`` 21 cells, ``net25838`` 15, ``net25768`` 12, ...) and
``rr_in_data`` bits.

That database was detail-routed as a trial (``flow/coal_top/detail_route.tcl``, seven threads on
cores 0 to 6, scratch folder): 29,283, 3,336, 2,237, 112, 45 and 29 violations after iterations 0
to 5, 1 h 23 min in all, at most 29.2 GB. Of the 29 in its report, 28 lie at x < 5 um: shorts and
spacing on M2 to M7 between the port buffers' nets, ``u_tile0``'s pins and the margin's supply
straps, at y = 67 to 82 um. The last lies at (367.63, 213.59) um, an M3 spacing of ``net28909`` to
VSS. None lies on the M3 landings of the grid's via stacks that top-route-8 had 33 faults against,
now three cuts wide (6dc9cba).

The stage now leaves the margin's cells and nets untouched (don't-touch during repair, cleared
before the database is written), and the ECO stage mends their hold on extracted wires, first by
threshold swaps in place. With that (6c20248, the committed flow):

.. list-table::
   :header-rows: 1

   * - figure
     - every endpoint repaired (e2e0dbc)
     - west margin kept (6c20248)
   * - fresh route before repair: setup (TNS), hold (TNS)
     - -89.16 ps (-25,005.6 ps), -22.87 ps (-32,543 ps)
     - the same
   * - after setup repair
     - -15.02 ps, 4 endpoints
     - the same
   * - after hold repair
     - -13.37 ps (TNS -38.26 ps), ``u_tile0/rr_in_valid``
     - -19.03 ps (TNS -3,180 ps), ``u_tile0/rr_in_data[255]``: the read-return bits left to the ECO
   * - legalization: maximum, total displacement
     - 8.0 um, 9,792 um
     - 2.2 um, 7,341 um
   * - overflow of the legalized placement's route
     - 131 units, up to 8 in a cell
     - 0
   * - setup, hold on that route (estimates)
     - not read
     - -52.12 ps (TNS -689.8 ps), -21.51 ps (TNS -250.9 ps)

On the legalized placement's route the worst setup path runs again from input buffer 6's
``have_second`` register to the arbiter's ``granted_position[14]`` (-52.12 ps): the register's QN
through a BUFx6f, a BUFx4f (SLVT, 112.1 ps) and a BUFx16f wire buffer, then nine gates of the
arbiter's grant logic; the launch clock reaches the register at 639.4 ps over strip 6's branch and
six balance pads, the capture clock the arbiter's register at 564.4 ps after its edge. Paths of the
same kind (``in_flight[6]``, ``granted_position[6]``) follow at -51.8 and -49.8 ps, and the reset
pipeline's last stage into input buffer 7's slot gate at -30.5 ps. The route before legalization had
the same paths at -15 ps or better, so about 35 ps come from routing the legal placement afresh.
The ECO stage now repairs setup as well as slew and hold (``eco_route_repair``).

The detailed route
------------------

``make build/coal_top/5_2_route.odb TOP_CPUS=3-14`` on 6c20248's flow: the router at twelve threads
on the legalized database's guides, ended with iteration 5 (``route_iterations``). 50 min 15 s in
all, at most 30.4 GB; 1,209,490 um of wire and 920,270 vias.

.. list-table::
   :header-rows: 1

   * - iteration
     - time
     - violations
   * - pin access
     - 1 min 53 s
     -
   * - 0
     - 16 min 7 s
     - 23,734
   * - 1
     - 19 min 1 s
     - 3,379
   * - 2
     - 9 min 4 s
     - 2,164
   * - 3
     - 4 min 58 s
     - 57
   * - 4 (guides tiles)
     - 35 s
     - 7
   * - 5 (guides tiles)
     - 25 s
     - 6

The six in its report (``reports/5_2_route_drc.rpt``), all in the switch strip, none at the die's
edges or the west margin::

    Metal Spacing  M3  (577.098, 159.553)  net:_31501_ net:VSS
    Metal Spacing  M1  (373.554, 155.619)  net:_18533_ net:net20643
    Metal Spacing  M5  (547.701, 139.563)  net:VSS net:net20001
    Metal Spacing  M1  (365.022, 167.570)  net:_25893_ net:net18079
    Metal Spacing  M1  (364.987, 167.570)  net:_25893_ net:net20520
    Short          M3  (292.428, 163.603)  net:_18932_ net:VDD

Against top-route-8 (34, of which 33 on M3 against the landings of the grid's M2-to-M7 stacks),
two of the six touch the supply on M3 or M5; the landings are now three cuts wide.

The ECO stage (top-eco-3)
-------------------------

``make build/coal_top/5_3_eco.odb TOP_CPUS=3-14`` on 6c20248's flow, with setup repair added to the
ECO's steps (design, setup, hold), 54 min in all; its route 37 min at twelve threads, at most 35.7 GB,
7,324, 524, 264, 3, 1 and 1 violations after iterations 0 to 5. Its own report
(``reports/5_3_eco_timing.txt``, the stage's extraction):

.. list-table::
   :header-rows: 1

   * - point
     - setup at SS (TNS)
     - hold at FF (TNS)
     - slew faults
   * - routed, extracted
     - -52.91 ps (-588.7 ps)
     - -22.23 ps (-2,401.5 ps)
     - 83 pins over the slew or capacitance limits
   * - after the first threshold swaps
     - -24.22 ps (-44.0 ps)
     - -16.24 ps (-132.8 ps)
     - 60
   * - after 24 slew buffers on 34 nets, setup repair (1 resize, 1 pin swap), 84 hold buffers and
       the incremental route (109 cells changed, 2,352 nets rerouted)
     - -24.84 ps (-50.5 ps)
     - -16.46 ps (-18.1 ps)
     - 16 (worst 364.0 ps at ``_43411_/A2``, limit 320 ps)
   * - after the final threshold swaps
     - -24.84 ps (-50.5 ps)
     - -16.46 ps (-16.5 ps), one endpoint
     - 16

The west margin's read-return bits, left alone by the route repair at -19 ps of estimated hold,
came out of the swaps with no hold miss: the worst hold endpoint after them is elsewhere. What is
left is one window at the tiles' ``rst_n`` pins, from the reset pipeline's last stage:

- setup -24.84, -14.11 and -11.53 ps: ``u_reset_pipeline.final_stage[3].tile_rst_q_reg`` (clocked at
  666.8 ps at SS behind five BUFx4 balance pads, about 160 ps) through ``u_tile3``'s arc from
  ``rst_n`` to ``out_valid`` (324.4 ps in the view) and three SLVT gates into input buffer 3's slot
  gate enables (``storage[1].word[3]``, ``storage[3].word[3]``, ``storage[2].word[3]``);
- hold -16.46 ps: ``final_stage[7].tile_rst_q_reg`` into ``u_tile7/rst_n``, 368.1 ps against the
  view's hold requirement of 74.2 ps after the tile's clock pin at 304.9 ps. Hold repair put no buffer
  there, since the same pin's arc to ``out_valid`` feeds tile 7's slot gates under the same setup
  limit.

So the tile's ``rst_n`` has both a hold requirement and a long combinational arc to ``out_valid`` that
the top's slot gates read in the same cycle, and the balance pads that the tree puts on the reset
registers stand against the setup side. This window, not routing, now limits the top.

The ECO's route left one violation, the M3 spacing of ``_31501_`` to VSS at (577.098, 159.553) um
that the detailed route had made, rerouted to the same place.

Finish, GDS and sign-off groups (top-signoff-9)
-----------------------------------------------

``make top-gds TOP_CPUS=3-14`` finished the database and streamed the GDS in about 5 minutes. The
GDS step is not stamped: the fresh checkout's file dates made it stream the tile's GDS again, with
new header dates, so the tile's whole sign-off run was made a second time on that GDS (SIGNOFF
PASS, 28 checks, on 791b8c0's RTL).

``signoff run signoff/coal_top.toml --only placement,grid,routing,parasitics,corners,slack,electrical,lvs``
at eight cores on 7 to 14, and ``--only power,ir`` beside it on cores 0 to 6, each with its own
``--out``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, parasitics, corners
     - pass
   * - lvs
     - pass (7 of 8 items; the eighth is the pending row of top-route-3's supply shorts, which no
       longer fail, and the row is removed)
   * - slack
     - setup -24.84 ps at SS in func, 5 of 33,682 endpoints (TNS -53.8 ps): the three slot gate
       enables above, and ``in_addr[94]`` and ``in_data[60]`` into ``u_tile0`` (-2.4 and -0.8 ps);
       hold at ``u_tile7/rst_n`` alone, -2.3, -7.1 and -16.5 ps at SS, TT and FF, both modes
   * - electrical
     - 16 pins over the 0.32 ns slew limit at SS (worst ``_43411_/A2``, 0.364 ns), 12 at TT and FF,
       both modes; capacitance and port buffers pass
   * - power, ir
     - pass: 300.8 mW at TT (the tiles 251.7 mW of it), static drop 1.36% (9.52 mV)

Sign-off's timing agrees with the ECO stage's own to within 0.1 ps at the worst setup and hold
endpoints. Not run on this database: drc, antenna, the constraint audits (``sdc``, ``constrained``,
``exceptions``, ``clocks``, which did not finish on earlier routed tops), the function checks at
its netlist (``gatesim``, ``equiv``, ``rtl``), the own clock script, flat timing, the IR map and
the scan shift simulation.
