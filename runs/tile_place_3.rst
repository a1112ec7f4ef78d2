Tile placement 3: within the placement target
=============================================

With the reset budget at 200 ps, the tile placed at -3.4 ps worst setup slack and -66 ps total, well
inside the 44 ps (5% of the period) allowed at placement. The remaining misses are all in the
boundary loop (held word, 32-bit equality, byte select, S6 register), which the clock tree and
post-tree repair are expected to close::

   Startpoint: u_boundary.held_word[41]_reg
   Endpoint: u_boundary.g_bank[4].s6_word[18]_reg
   slack (VIOLATED)   -3.36

Placed design (make tile-place, 8 threads): 39,699 cells with taps, 5,490 um2 of standard cells,
6,373 scan flops in eight chains of 794 to 797, 96 clock gates, 4 SLVT cells. The floorplan check
passed every item at 52.65% utilization on an 86.4 x 121.2 um die (447 rows). Global placement took
297 s, repair 41 s and detailed placement 21 s.

Not run: the clock tree, hold repair at the fast corner, scan-mode timing, routing.
