Top ECO 1: threshold swaps on the routed top of top-route-3
===========================================================

The routed top of top-route-3 (``5_2_route.odb``: placement, tree and global route of commit
4905c85, detailed route with the flow of 3f9bd75) taken through the ECO stage, fill and GDS with
the flow of commit 8af4219, in a build folder of its own, over the tile of tile-eco-2 (its views
and GDS). Placement and wires are top-route-3's: the stage changes cell flavours only.

ECO stage
---------

Parasitics from ``eco_parasitics.tcl`` read for each corner (SS, TT, FF). The stage's first
figures now equal sign-off's of top-route-3 (setup -70.4 ps, hold -36.0 ps), where its in-session
extraction had read +24.9 and -99.2 ps (tile-eco-2 gives the cause). ``reports/5_3_vt_swap.txt``:

.. list-table::
   :header-rows: 1

   * - step
     - setup (SS)
     - hold (FF)
     - pins over the slew limit (any corner)
   * - before
     - -70.4 ps (TNS -23.39 ns)
     - -36.0 ps (TNS -3.84 ns)
     - 121
   * - SLVT on the cells of paths under 3 ps (1,226 cells)
     - -12.3 ps
     - -36.0 ps
     - 120
   * - SLVT on the drivers of nets over the limit (15)
     - -12.3 ps
     - -36.0 ps
     - 100
   * - RVT from the launch side of paths under 3 ps (1,948 swaps tried, among them 1,171 BUFx4,
       325 BUFx2 and 112 scan flops, the rest gates; 12 undone for setup, 1,936 kept)
     - -12.3 ps (TNS -0.16 ns)
     - -21.9 ps (TNS -0.77 ns)
     - 100

The first run of the stage stopped on the top at its first report: a search returns one path for
each path group, and the top has several (two clocks and the crossings' max-delay groups); the
script now takes the least slack over them. A second run was stopped in its hold step, which
counted slew violations over the whole top after every swap; it now checks the swapped cell's own
nets.

The hold step's slew guard, which counts the pins over the limit on each swapped cell's nets,
read them through ``with_output_to_variable``, which returns an empty report for ``-net`` there:
it could not undo a swap in this run (none was undone for slew). The whole top's count of pins
over the limit stayed at 100 through the hold step, so no swap of this run added one; the guard
now reads the report through a file, as the stage's other slew reader does.

What is left is the clock tree's. The worst setup path (``reports/5_3_eco_timing.txt``) launches
from ``tile_grant[23]_reg``, whose clock the balance padded with four BUFx4 (``clk_pad_204`` to
``_207``, 111 ps at SS), into a clock gate of input buffer 5 that has no pads; the worst hold path
is a scan link into a gated group whose leaf buffer ``clk_gate_leaf_131`` takes 101.7 ps at FF,
against 44.4 ps for the launching group's. Both are what the tree of top-cts-4 (pads held back by
launch slack, gates in the middle of their leaves) addresses; that tree is in the next run.

Sign-off (``--only slack,electrical,equiv``)
--------------------------------------------

``signoff run signoff/coal_top.toml --only slack,electrical,equiv -j 4`` on this database (38
minutes; a partial run, so no sign-off). Equivalence passes (6 items): the swaps change no logic.

.. list-table::
   :header-rows: 1

   * - item
     - top-route-3 (whole run)
     - top-eco-1
   * - setup, func SS
     - -70.4 ps, 1,067 of 33,628 endpoints, TNS -22.96 ns
     - -16.9 ps, 33 endpoints, TNS -0.18 ns
   * - hold, SS / TT / FF (func and scan alike)
     - -28.3 / -25.1 / -36.0 ps (127 / 94 / 326 endpoints)
     - -12.1 / -8.3 / -21.9 ps (24 / 9 / 109 endpoints, TNS at FF -0.60 ns)
   * - slew over 0.32 ns, SS / TT / FF
     - 106 / 68 / 75 pins
     - 68 / 50 / 73 pins (worst ``place19126/A`` 0.367 ns at SS, ``_41531_/C`` 0.380 ns at FF)

Sign-off's worst setup path is not the ECO's: it starts at the input ``mem_ready[1]``, whose
budget sign-off counts from the clock's arrival at the port's registers (0.605 ns here, behind a
slot gate and a balance pad), through two hold buffers that the ECO took to RVT
(``hold31769``, ``hold27477``). The stage, timing the flow's SDC, read 4.6 ps more slack on that
path than sign-off does, so its 3 ps setup margin let those swaps stand. Hold matches to the
tenth of a picosecond (-21.9 ps at FF). Sign-off's worst setup path (``timing/func/SS/setup.rpt``, times in ns, lines kept)::

          1    2.1303    0.0151    0.0291    0.4974 ^ clk_pad_100/Y (BUFx4_ASAP7_75t_L)
                                   0.3600    0.9646 v input external delay
          1    0.5502    0.0105    0.0289    0.9946 v hold31769/Y (BUFx2_ASAP7_75t_R)
          1    0.8319    0.0118    0.0290    1.0236 v hold27477/Y (BUFx2_ASAP7_75t_R)
                         0.0232    0.0000    1.3992 ^ accepted_count[15]_reg/D (SDFHx1_ASAP7_75t_L)
          1    0.6534    0.0114    0.0231    1.4052 ^ clk_pad_4/Y (BUFx4_ASAP7_75t_L)
                         0.0229    0.0011    1.4341 ^ accepted_count[15]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                            -0.0169   slack (VIOLATED)

Own checks on this database
---------------------------

- SLVT share (``scripts/slvt_share.tcl`` on ``6_final.odb``): 1,402 of 60,391 standard cells
  (2.32%, limit 25%), the tiles left out; 165 before the swaps.
- Flat timing (``scripts/flat_timing.tcl``, this run's final netlist and parasitics with those of
  tile-eco-2's whole run; the four runs ran two at a time, since the out-of-memory killer took
  three of them when four ran beside the other jobs):

  .. list-table::
     :header-rows: 1

     * - mode, corner
       - setup (ps)
       - hold (ps)
     * - func SS
       - -11.5 inside the top, +4.9 inside each tile, +14.2 top to tiles, +97.6 tiles to top
       - -24.9 tiles to top, +12.4 inside the top, +15.1 inside each tile
     * - func FF
       - passes (+221.7 inside the top)
       - -30.7 tiles to top, -21.9 inside the top, -1.9 top to tiles, +3.0 inside each tile
     * - scan SS
       - passes
       - passes (+12.5 inside the top)
     * - scan FF
       - passes
       - passes (+3.0 inside the top)

  Hold from the tiles into the top reads about 13 ps worse flat than sign-off does on the tile's
  views (-24.9 against -12.1 ps at SS), as in top-route-3. The scan rows pass where sign-off's
  scan hold fails (-21.9 ps at FF): the script reads the kit's own Liberty, whose clock gate passes
  no edge with its test enable held high, so in mode scan the registers behind the slot gates go
  untimed; sign-off reads a copy without that condition. That is a weakness of the script, listed
  in ``signoff/pending``. Its bad case (600 ps of setup uncertainty, on top-route-3 with
  tile-route-3) fails as it must, the first run of it since the fix of b768da3.
