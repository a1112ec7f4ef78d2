Top route 10: the current RTL over tile-route-9's views, from the tree stage to the legal route
=============================================================================================

Top-cts-13's database (the current RTL, ``AGE_LIMIT`` = 8, over tile-route-9's views) taken on by
``make top-gds TOP_CPUS=1-14`` at 2a9004e's flow: the global-route stage, the route repair and the
legalization with its fresh route, at eight threads. The detailed route started and was stopped in
its second iteration, because the legal route's timing was far from met. Every figure below is on
the resizer's estimates from a global route.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup at SS (TNS)
     - hold at FF (TNS)
   * - global route, before its repair
     - 2,750 s in all
     - -147.98 ps (-105,131 ps)
     - -49.01 ps
   * - global route, after its repair (445 slew buffers, 609 resized, 57 inserted, 4 hold buffers)
     -
     - -0.05 ps
     - -3.53 ps (``RSZ-0064``)
   * - route repair, fresh route after pin access
     - 2,190 s in all
     - -71.60 ps (-6,108.6 ps)
     - -17.07 ps (-542.2 ps)
   * - route repair, after its repair (178 slew buffers, 143 resized, 25 inserted, 2 clones, 460 hold
       buffers; the west margin's 1,638 cells and nets kept)
     -
     - +0.73 ps
     - +4.01 ps
   * - legalization (at most 2.0 um, 2,959.5 um in all) and a fresh route, 0 overflow
     - 1,604 s
     - -118.31 ps (-4,002.8 ps)
     - -39.95 ps (-86,188 ps)

The worst setup paths of the legal route run from ``u_tile3``'s ``out_valid`` into input buffer 3's
slot gate enables and from input buffer 0's ``read_row[3]`` into port FIFO 3. Two lines of the
first (``reports/5_2_1_legal_timing.txt``)::

   499.74  989.53 v u_tile3/out_valid (coal_tile)
   107.25 1326.98 v input_slice[3].u_input_buffer.storage[2].word[2].u_slot_gate.u_icg/ENA (ICGx5_ASAP7_75t_L)

The last hop, from an ``AO32x2`` to the clock gate's enable, costs 107 ps of wire, and a ``BUFx2`` on
the second path 240 ps. The tree's clock to ``u_tile3/clk`` also comes 23 ps later than on placement
estimates (489.8 against 466.6 ps, mostly one repeater hop of the tile branch at 71.9 against 41.0
ps). The worst hold lies on the read-return bits into ``u_tile0``, which the route repair leaves to
the ECO. The same database on placement estimates reads -14.97 ps and -20.50 ps. So the repair
meets timing on its own route, and a fresh route of the same cells takes other, slower ways on the
nets that it had shortened.

Two probes routed the legal database again after its own pin access (scratch folder, seven threads
each):

.. list-table::
   :header-rows: 1

   * - global route
     - route time
     - setup at SS (TNS)
     - hold at FF (TNS)
   * - as the stage (``-congestion_iterations 100 -allow_congestion``)
     - (the stage)
     - -118.31 ps (-4,002.8 ps)
     - -39.95 ps (-86,188 ps)
   * - with ``-critical_nets_percentage 10``
     - 1,049 s
     - -118.31 ps (-4,002.8 ps)
     - -39.95 ps (-86,188 ps)
   * - with ``-critical_nets_percentage 10 -resistance_aware``
     - 1,667 s
     - -8.43 ps (-25.4 ps)
     - +3.86 ps (0)

The critical-net share alone changes nothing, so the gain comes from the resistance-aware route,
which keeps the critical nets on the upper layers. The route-repair and legalization stages now
route that way (``flow/coal_top/route_repair.tcl`` and ``route_legal.tcl``), so that the repair
works on the same kind of route that the detailed router follows. That flow has not yet run: the
next build starts again from the route-repair stage. The detailed route, the ECO, the finish, the
GDS and sign-off were not run on this database, so whether the tiles' ``rst_n`` window closes on
routed wires is still not known. On placement estimates hold at ``u_tile7/rst_n`` reads +31.1 ps
at FF, where top-eco-3 missed it by 16.5 ps.
