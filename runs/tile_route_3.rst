Tile route 3: the tile routed to GDS with a whole sign-off run
===============================================================

The tile of commit 091750e (RTL, constraints and flow through global routing as in tile-route-2),
continued from tile-route-2's global-route database: detailed routing run again in full, the ECO
stage, fill, the GDS and the views, with the flow files of commit 1d663d3.

Detailed routing
----------------

Eight threads, shared for part of the time with the top's stages::

   iteration   0      13,648 violations   25 min
   iteration   1       1,886              37 min
   iteration   2       1,389              31 min
   iteration   3          58              14 min
   iterations 4 to 8   25, 24, 23, 23, 23  about 2 min each
   iterations 9 on         1, then 0      (20 min, then seconds each)
   Detailed route: 0 violations

With M2 and M3 reserved at 0.6 and 0.45 in global routing (tile-route-2) the first pass ended at
13,648 violations; tile-route-1, at 0.3 and 0.25, ended it at 17,448 and did not finish. The stage
took 2 h 50 min in all. Routed wire: M2 46,019 um, M3 97,582, M4 69,653, M5 44,242, M6 26,434.

ECO
---

On extracted parasitics with SS and FF loaded, the routed tile read setup +49.9 ps and hold
-47.3 ps (TNS -1,200 ps, 384 endpoints, mostly shift paths). Hold repair added 70 buffers and
moved 304 cells by up to 8.4 um. The incremental global route then stopped::

   [ERROR GRT-0116] Global routing finished with congestion.

With ``-allow_congestion`` it passed, and the incremental detailed route reported
``Completing 30% with 555731 violations`` in its first pass, against 0 before the ECO: the
routed wires and the new routes overlapped. The stage was stopped, and repair on the routed
database is off (``eco_route_repair 0``) until that is mended; the stage now passes the routed
database on.

Sign-off (``signoff run signoff/coal_tile.toml``, whole, on this database)
---------------------------------------------------------------------------

Verdict FAIL, of which every failed check failed only on a pending row that no longer failed
(gatesim, equiv, rtl, structure, crossings, placement, grid, antenna, power, ir, corners,
parasitics, clocks); those rows are removed. Open:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - setup -1.2 ps at SS (1 of 12,842 endpoints); hold -3.2 ps at FF in func and scan (6 endpoints,
       6.6 ps in all, on ``u_ingress`` skid registers' shift links)
   * - electrical
     - slew over 0.32 ns on 44 pins at SS, 62 at FF; worst ``_61767_/A1``, 0.331 ns at SS
   * - routing
     - the routed wires read back from DEF: Min_Area 13,193 on M2, 778 M3, 941 M4, 247 M5;
       Corner_Spacing 329 M2, 2,542 M3, 1,263 M4, 121 M5, 2 M6; 13 end-of-line and spacing
   * - drc
     - V1.M2.EN.2 12,605; M3.S.6 665; M2.S.6 102; M4.S.2 2; V1.S.3 2; 5 M2 shapes of the database
       missing from the GDS
   * - lvs
     - the same 5 M2 shapes (the kit has no LVS deck; sign-off traces metal to the cells' pins)

The worst setup path at SS (sign-off's ``timing/func/SS/setup.rpt``, times in ns; the first part
of the launch clock and of the data path left out)::

        1    2.8492    0.0268    0.0521    0.7232 v _47863_/Y (OA211x2_ASAP7_75t_L)
        3    3.5494    0.0250    0.0401    0.7633 v _47872_/Y (OA21x2_ASAP7_75t_L)
        2    1.5520    0.0332    0.0220    0.7853 ^ _48978_/Y (NAND2x1_ASAP7_75t_L)
        1    2.5950    0.0272    0.0197    0.8050 v _48997_/Y (NAND2x1_ASAP7_75t_L)
        5   10.8435    0.0243    0.0313    0.8363 v place1335/Y (BUFx6f_ASAP7_75t_L)
       73   58.5684    0.0440    0.0378    0.8741 v place1334/Y (BUFx10_ASAP7_75t_L)
        1    1.2008    0.0263    0.1612    1.0353 v _49755_/Y (OA211x2_ASAP7_75t_L)
        1    3.5514    0.0588    0.0326    1.0679 ^ _49756_/Y (AOI21x1_ASAP7_75t_L)
                       0.0588    0.0011    1.0689 ^ u_sort.g_bank[3].s1_element[48]_reg/D (SDFHx1_ASAP7_75t_L)
   ... capture clock from the pin through the gate of u_sort.g_bank[3] ...
        8   12.8021    0.0202    0.0215    1.0713 ^ clkbuf_0_u_sort.g_bank[3].s1_clk/Y (BUFx12f_ASAP7_75t_L)
       12   10.0208    0.0266    0.0325    1.1038 ^ clkbuf_3_0_0_u_sort.g_bank[3].s1_clk/Y (BUFx8_ASAP7_75t_L)
                       0.0296    0.0044    1.1082 ^ u_sort.g_bank[3].s1_element[48]_reg/CLK (SDFHx1_ASAP7_75t_L)
                                -0.0270    1.0812   clock uncertainty
                                 0.0166    1.0979   clock reconvergence pessimism
                                -0.0301    1.0678   library setup time
                                           1.0678   data required time
   -------------------------------------------------------------------------------------
                                           1.0678   data required time
                                          -1.0689   data arrival time
   -------------------------------------------------------------------------------------
                                          -0.0012   slack (VIOLATED)

The worst hold path (FF, func and scan alike) is a shift link between two skid registers,
``u_ingress.g_lane[1].skid_word[49]_reg/QN`` to ``u_ingress.g_lane[6].skid_word[49]_reg/SI``,
-3.2 ps.

Passed, with figures: IR drop 0.42% on VSS (2.96 mV) and 0.36% on VDD against 0.8%; power
32.4 mW (clock 7.8 mW); clock skew 37.9 ps, clock slew 39.0 ps, insertion 231 ps at SS, 139 ps
at FF; 44,489 placed cells, 6,180 um2 of cells, 58.0% of the core; bench, coverage, mutants,
equivalence, gate simulation of the final netlist, crossings, structure, grid and placement.

The cause of the routing, DRC and LVS faults was found in sign-off's routing notes:
``extract_parasitics`` drops the router's patches, and the ECO stage, passing the database on, had
written it after its extraction. With the database written before the extraction (commit 41c0997)
the final DEF holds 79,732 patch rectangles where it held none, and a second whole run passed
routing, DRC (the deck on 36 of the die's 117 windows, sign-off's sampling) and LVS; every other
figure stayed the same. That run's verdict, FAIL, came only from the pending rows of the faults
that it no longer found (removed), with slack and electrical open as above; it wrote the tile's
figures to ``runs/signoff.csv``. The same loss of patches is the likely cause of the ECO's 555,731
violations.

Own checks on this database: the scan shift simulation of the final netlist passes (8 chains of
794 to 797 flops shift zeros, ones and random bits in 2,439 cycles, 150 s); SLVT share 38 of 44,489
cells (0.09%); the clock skew script on extracted wires gives 37.8 ps of skew at SS, 31.7 at TT and
28.5 at FF, and fails on slew: 84.8 ps at TT at ``clkbuf_leaf_0_clk/A`` against its 60 ps (the
script takes the worst slew at any pin of the clock network; sign-off's clock slew, at the
registers, is 39.0 ps).

ECO trial with repair on
------------------------

In a build folder of its own, the ECO stage ran with repair on and its parasitics from a session
of their own (``flow/lib/eco_parasitics.tcl``, so that the routed database keeps its patches).
Setup repair took the one failing endpoint from -1.2 to +0.9 ps with one threshold swap; hold
repair, with both corners loaded and a margin of 4 ps, found 330 endpoints and added 322 buffers.
Detailed routing then stopped 20% into its first pass::

   [ERROR DRT-1231] Pin u_sort.g_bank\[5\].s3_word\[61\]_reg/SE does not have access point

A second trial that also removed the wires of the 2,382 new, moved and neighbouring cells' nets
(4,024 nets) stopped at the same pin. Repair on the routed database stays off; the next step is
to find why that pin loses its access points once the hold buffers are placed.


Sign-off again on commit 3f9bd75
--------------------------------

With the pending rows of the faults that the earlier run no longer found removed, ``signoff run
signoff/coal_tile.toml`` ran whole again on the same database (``-j 4``, 36 minutes, before the
top's sign-off, which reads the tile's report)::

   SIGNOFF OPEN coal_tile (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every figure was as before: setup -1.2 ps at one endpoint (SS), hold -3.2 ps at six (FF, func and
scan), and 44 pins over the 0.32 ns slew limit at SS (43 at TT, 62 at FF). The tile's views for the
top (``make tile-views``) were rebuilt from this database and are byte for byte the views that
top-route-2 and top-route-3 used.
