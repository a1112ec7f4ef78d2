Top route 3: the top routed, streamed to GDS and through a whole sign-off run
==============================================================================

The globally routed top of top-route-2 (placement, tree and global route of commit 4905c85,
``5_1_grt.odb``) taken through detailed routing, the ECO stage (repair off, so the routed database
passes on), fill, GDS with the routed tile placed eight times, and ``signoff run
signoff/coal_top.toml``, with the flow of commit 3f9bd75. The stages from synthesis to global
routing were not run again: their hash stamps matched. The tile's views (LEF, SS, TT and FF Liberty
of tile-route-3) were rebuilt by ``make tile-views`` from the tile's routed database and are byte
for byte those that top-route-2 used.

Detailed routing
----------------

The stage routes the repaired placement globally afresh (no overflow, the same route as in
top-route-2: setup -54.4 ps, TNS -16,802, and hold -60.3 ps, TNS -12,276, on its estimate) and then
runs twenty iterations of the detailed router on eight threads (``route_iterations``; 4 hours 27
minutes with pin access, 31.9 GB at the peak). Violations after each iteration::

   34404 6465 4929 777 567 540 534 533 523 519 492 478 482 477 474 446 432 577 396 368 206

The first two iterations took 62 and 67 minutes, the next two 33 and 21, the rest 2 to 5 minutes
each. The route ended with 206 violations (``5_2_route_drc.rpt``), every one of them between a
signal wire and a supply shape:

.. list-table::
   :header-rows: 1

   * - where
     - violations
     - what
   * - west edge, x under 5 um
     - 143
     - the read-return inputs ``rr_in_data`` on M4 and M6 against VDD (spacing, end-of-line keep-out, shorts)
   * - south edge, y about 0.2 um
     - 32
     - the tiles' ingress inputs ``in_addr`` and ``in_data`` on M5 against VSS
   * - between the tiles, y = 82.4 and 112.9 um
     - 30
     - the read-return links ``rr_data_chain`` on M6 against the tiles' VDD
   * - elsewhere
     - 1
     - M3 spacing to VSS at (256.7, 166.6)

From the fourth iteration on the count barely moved, and every violation involves a supply net at
the die's or the tiles' edges, which points at pin and supply geometry rather than at routing
demand; the cause is not yet found (design review T7).

ECO stage and timing on extracted wires
---------------------------------------

With repair off the stage writes the routed database on and reports the extracted slack (both
corners loaded, ``scan_en`` left free so that shift paths count too, ``5_3_eco_timing.txt``):
setup +24.9 ps (TNS 0; worst the output ``rr_out_data[252]`` from tile 7) and hold -99.2 ps (TNS
-7,572). Sign-off, with its derates and the tile's views, reads setup -70.4 ps on the same
database (below); why the stage's own extraction reads so much better is not yet known.

Fill and GDS
------------

``6_final.odb``, ``6_final.def``, ``6_final.v`` and a GDS of 336 MB with the tile's GDS merged.
Pictures: ``doc/images/coal_top_final.png`` (``make top-picture``, M2 to M6 from the GDS, the
grid's M7 to M9 left out so that the routing shows) and ``doc/images/coal_top_congestion.png``
(``make top-congestion-picture``: the top's routed signal wire per 1 um bin as a share of each
layer's tracks, M2 to M7, from the final DEF; the tiles' own wires are not in the top's DEF, so the
tiles read empty). The busiest bins lie in the strip's centre above tiles 3 and 4, under the
north-edge ports; 27 bins of 162,946 reach 90% or more.

Sign-off
--------

``signoff run signoff/coal_top.toml -j 10`` ran whole on these files (started at 11:28 with the GDS). The checks whose pending rows said "no final netlist" or "no routed database" now pass,
and each of those rows failed the run with "nothing fails under the pending row" (structure,
antenna, equivalence, RTL, gate simulation, placement, grid, macros, power, corners, parasitics);
those rows are removed. Lock, size, design, coverage, bench (16 items) and mutants passed outright.
What stays open, with the run's own figures:

- slack: setup -70.4 ps at SS in mode ``func`` (1,067 of 33,628 endpoints, TNS -22.96 ns), worst
  from ``tile_grant[23]_reg``, whose leaf group the balance padded by four pads (130 ps at SS), to
  a register of input buffer 5; hold -28.3 ps at SS (127 endpoints), -25.1 ps at TT (94) and
  -36.0 ps at FF (326), the same in mode ``scan``. The ECO stage's own extraction had read setup
  +24.9 ps; that gap is not yet explained.
  The worst setup path (``timing/func/SS/setup.rpt``, lines kept)::

     0.0044    0.5029 ^ clk_pad_204/Y (BUFx4_ASAP7_75t_L)      four pads of the balance, 0.459 to 0.581 ns
     0.0016    0.6161 ^ tile_grant[23]_reg/CLK (SDFHx1_ASAP7_75t_L)
     0.0130    1.4240 v input_slice[5].u_input_buffer.storage[0].word[1].stored[67]_reg/D (SDFHx1_ASAP7_75t_L)
     0.0083    1.3765 ^ input_slice[5].u_input_buffer.storage[0].word[1].stored[67]_reg/CLK (SDFHx1_ASAP7_75t_L)
                        -0.0704   slack (VIOLATED)

- electrical: slew over 0.32 ns on 106 pins at SS (worst 0.377 ns), 68 at TT and 75 at FF.
- lvs: two supply shorts, VSS to ``mem_addr`` pins and VDD to ``rr_in_data`` pins (design review
  T7).
- drc (the deck on 332 of the die's 1,656 windows): V6.S.1-2-3 64,348 markers in the grid's via
  arrays between M6 and M7 (the core grid's M2 to M7 connection has no cut pitch), M5.AUX.3 94 at
  the north edge near x = 354 um, and 36 spacing and bend markers on M4 to M6 at the west and south
  edges (T7).
- crossings: 77 crossings with no ``[[crossing]]`` entry, since the configuration listed none. The
  entries are now in ``signoff/coal_top.toml``; ``signoff run --only crossings`` on the same
  database then passed all seven items (its FAIL came only from the pending row, removed).

When this record was written (13:40), the run had reported 24 checks (two of them not applicable) and was still in its last
ones: routing (its per-window router checks), IR drop (VDD solved, VSS not started), and the
clock and constraint audits (clocks, sdc, constrained, exceptions), then levels and record. The
session ended with it, so those checks of top-route-3 are not judged; the router's own report
above (206 violations) stands for routing until they are.


Second whole sign-off run
-------------------------

``signoff run signoff/coal_top.toml -j 10`` on the same files, with the configuration of commit
677248b (the crossing entries in), started at 14:46 the next session and stopped at 18:40. It had
reported:
lock, size, design, structure, equivalence, RTL, bench, coverage, gate simulation (24 items),
placement, crossings (7 items), mutants, grid, macros, parasitics and corners pass; slack,
electrical, LVS and DRC open with the figures above, to the marker. Its constraint audit of mode
``func`` at SS began at 16:24 and times each of the 6,236 ports in turn, twice: at 16:54 it had
timed 2,894 ports once, at 18:09 all 6,229 once and 485 a second time, and at 18:40, when the run
was stopped, 1,763 a second time; mode ``scan`` had not begun. At those rates the audits take more
than seven hours and the whole run more than nine. The run (its main process held 14 GB) was
stopped to free memory for the other runs, after the out-of-memory killer had taken three of them.
This top's ``sdc``,
``constrained``, ``exceptions``, ``clocks``, ``levels`` and ``record`` checks are not judged: the
first four stand as 'tool:' rows in ``signoff/pending``, the last two as rows of their own. Routing and IR drop ran in a run of their own
(``--only routing,ir``), below.

Routing and IR drop alone (``signoff run signoff/coal_top.toml --only routing,ir -j 4``, 88
minutes):

- IR drop passes (its pending row, which said the check had not finished, is removed): 1.38% on
  VDD (9.69 mV) and 1.21% on VSS (8.46 mV) against 1.6%, with the 360 bump feed points of each rail
  and 298 mW. The own IR map on these drops and the tile's (``make ir-map``): every tile instance
  within 11.89 mV (1.70%, ``u_tile0`` on VSS) of the 21.0 mV (3%) that the specification gives the
  two levels together; the bad case still fails.
- Routing is open: 11 of 15 items fail, every one a signal wire against a supply shape. On the
  west edge, ``rr_in_data`` against VDD (end-of-line keep-out 31 on M4 and 40 on M5, shorts 12 on
  M4, 14 on M5, 6 on M6, spacing 7 on M4); on the south edge, ingress pins against VSS at
  y = 0.235 um (end-of-line spacing 7 and spacing 23 on M5); beside the tiles, the read-return
  links against the tiles' VDD (65 spacing markers on M6 at y = 82.4 and 112.9 um); one M3
  spacing; and 98 traced shorts of VSS to north pins on M3 at y = 224.91 um, each pin under a core
  strap, where the grid's landing on the top rail lies (design review T7).

Own constraint check in their place (``make top-constraints``, ``flow/lib/check_constraints.tcl``
on ``6_final.odb``): mode ``func`` fails on two unconstrained endpoints, the first stages of the
two reset synchronisers (``u_register_reset_sync`` and ``u_reset_pipeline.u_reset_sync``). Their
only paths come from ``reg_rst_n`` and ``rst_n``, which the SDC bounds with ``set_max_delay`` but
gives no input delay; OpenSTA's ``check_setup`` then counts them unconstrained. Sign-off's
``constrained`` check, in an early run on the synthesized top, passes the same endpoints and notes
them as "timed by set_max_delay alone, with no port budget". The two checks disagree; giving the
ports an input delay would change the top's SDC, and so every stage from global placement on.
Mode ``scan`` passes, and the bad case (the core clock alone) fails with 19,879 unconstrained
endpoints, as it must.


Own checks
----------

- Scan shift simulation of the final netlist (``make top-scan-shift``): PASS, 80 chains of 79 to
  884 flops (the tiles' 64 among them) shift zeros, ones and random bits back out in 2,700 cycles
  (2,062 s). The same script had passed on the global route's netlist of top-route-2 (1,908 s).
- SLVT share (``make slvt-share``): 165 of 60,391 standard cells (0.27%), the tiles left out.
- Clock skew (``scripts/clock_skew.tcl`` on ``6_final.odb``, extracted wires; run alone, since the
  make target stops at the tile's own failure): 247.6 ps of skew at SS over 13,255 registers and the
  eight tiles, 196.0 ps at TT, 163.0 ps at FF, and 253.2 ps of slew at TT at
  ``clk_gate_leaf_114/A``, against 60 ps: fails.
- Flat timing (``scripts/flat_timing.tcl``, both final netlists with each tile copy's parasitics),
  after its fix of commit b768da3 (it had taken the first path group's slack, not the least; the
  first run read +711.6 ps inside the top). The four runs took about 40 minutes side by side:

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup (ps)
       - hold (ps)
     * - func SS
       - -70.4 inside the top, -1.2 inside each tile
       - -41.4 tiles to top, -8.7 inside the top
     * - func FF
       - passes
       - -40.1 tiles to top, -36.0 inside the top, -3.9 top to tiles, -3.2 inside each tile
     * - scan SS
       - passes
       - passes
     * - scan FF
       - passes
       - -7.2 inside the top

  Hold from the tiles into the top reads about 13 ps worse flat than in the top's sign-off on the
  tile's views (-41.4 against -28.3 ps at SS). The bad case (600 ps of setup uncertainty) was not
  run again after the fix, which can only lower the slack that the script reads.
- IR map (``make ir-map``): not run, since sign-off's IR drop of the top had not finished.
