Tile ECO 2: threshold swaps on the routed tile, and the ECO's parasitics mended
==============================================================================

The routed tile of tile-route-3 (``5_2_route.odb``, routed on commit 41c0997), taken again through
the ECO stage, fill, GDS and views with the flow of commit 6bf8715, in a build folder of its own.
Placement and wires are those of tile-route-3: the stage changes cell flavours only.

Why the ECO's figures were not sign-off's
-----------------------------------------

The stage read hold -47.3 ps on this database (384 endpoints) where sign-off reads -3.2 ps (6).
One path shows the cause, ``csr_rdata[29]_reg/QN`` to ``ctrl_enable_reg/SI`` at FF in mode scan:

.. list-table::
   :header-rows: 1

   * - session
     - load on the QN net
     - clock to QN
     - slack
   * - the stage as it was: two corners (SS, FF) defined, ``extract_parasitics`` in the session
     - 1.11 fF (the pins alone)
     - 27.1 ps
     - -36.36 ps
   * - two corners, the SPEF of a session of its own read with ``read_spef -corner`` for each
     - 17.60 fF
     - 59.0 ps
     - +24.73 ps
   * - sign-off's own script, one corner, its own SPEF (``timing/scan/FF``)
     - 17.60 fF
     - 59.0 ps
     - +24.73 ps

With several corners defined, the in-session extraction annotated no corner, so both corners were
timed without wires: hold read far too pessimistic (the launching clock branch, behind a clock
gate, lost more of its wire delay than the capturing one) and setup too optimistic. This is the
gap that the top-route-3 record left unexplained (ECO +24.9 ps setup against sign-off's -70.4). The
stage now reads the SPEF of ``eco_parasitics.tcl`` for each corner in every case.

Threshold swaps
---------------

``flow/lib/vt_swap.tcl``, run by the stage with SS, TT and FF loaded, margins of 3 ps for setup and
for hold (``reports/5_3_vt_swap.txt``; figures from the stage's own extraction):

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - hold (FF)
     - pins over the slew limit (any corner)
   * - before
     - -1.2 ps
     - -4.9 ps (TNS -39.3 ps)
     - 62
   * - SLVT on the cells of the four paths under 3 ps (38 cells)
     - +4.1 ps
     - -4.9 ps
     - 62
   * - SLVT on the driver of the one net over the limit (``place1995``, BUFx10, 108 loads)
     - +4.1 ps
     - -4.9 ps
     - 55
   * - RVT from the launch side of paths under 3 ps (280 cells: 134 BUFx2 and 69 BUFx4 hold and
       input buffers, 63 scan flops, 14 gates)
     - +4.3 ps
     - +3.0 ps
     - 55

No swap was undone for setup or slew. The net ``net1995`` keeps 55 load pins at up to 340 ps against
the 320 ps limit after its driver's swap (343 ps before): its slew is set by the wire, which only a
buffer and a new route can shorten.

Fill needed RVT fillers beside the RVT cells (``DPL-0050 No fillers found for RVTN`` at first); the
finish stage now adds them where the database has RVT masters.

Sign-off
--------

``signoff run signoff/coal_tile.toml -j 4``, whole, on this database (flow of 6bf8715, the
configuration of 677248b). Verdict SIGNOFF FAIL, 26 passed: the one failed item is the pending row
``coal_tile:slack``, under which nothing fails any more (removed); open is ``electrical``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - passes: setup +4.3 ps at SS, hold +3.0 ps at FF (both modes; tile-route-3 read -1.2 and -3.2),
       the same figures as the ECO stage's own
   * - electrical
     - open: net1995 alone, 6 pins over 0.32 ns at SS (worst ``_61767_/A1``, 0.3207 ns), 25 at TT
       (0.3221), 55 at FF (0.3404), both modes
   * - clocks
     - pass: skew 37.9 ps, clock slew 39.0 ps at TT, insertion 231 ps at SS, 139 at FF, port skew
       12.5 ps (limit 44.5)
   * - IR drop, power
     - pass: 0.42% on VSS (2.96 mV), 0.36% on VDD, against 0.8%; 32.4 mW at TT
   * - routing, DRC, LVS
     - pass (the deck on 36 of the die's 117 windows, sign-off's sampling); the RVT cells' implant
       layers join the LEF abstract's obstructions
   * - equivalence, gate simulation, bench, coverage, mutants, the constraint audits
     - pass

The figures file ``runs/signoff.csv`` is renewed for the slack check by ``signoff run
signoff/coal_tile.toml --only slack --record`` on the same database.

The stage ran with ``flow/lib/vt_swap.tcl`` of commit 6bf8715. Two later changes of that file,
made for the top (the least slack over every path group, and the slew check after each RVT swap
limited to the nets that the cell drives), give the same swaps here: the tile has one path group,
and no swap was undone.
