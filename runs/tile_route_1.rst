Tile route 1: clock tree and global route closed, detailed routing slow
=======================================================================

The first full run of the tile (``make tile-gds`` on commit 5e9a95f, 8 threads) went from synthesis
through the clock tree and global routing with timing met at each stage's estimate, and then spent
most of its time in detailed routing, where M2 and M3 are crowded.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - synthesis
     -
     -
     - 39,755 cells
   * - placement (SS, ideal clocks)
     - +2.3
     - +15.7
     - 39,801 cells, 3 SLVT, 5,738 um2, 53%; scan enable buffered (101 buffers)
   * - clock tree and repair (SS and FF)
     - +1.2
     - +1.6
     - 2,792 hold buffers; 6,199 um2, 58%
   * - global route and repair
     - -78.9 before, +0.2 after
     - -5.9 before, +4.0 after
     - no overflow
   * - fresh global route of the repaired placement
     - -12.1
     - +0.2
     - no overflow, M2 55%, M3 57%, M4 34%, M5 15%, M6 14%

The clock tree measured by the project's clock skew script (estimated parasitics, before routing):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst slew (ps)
   * - SS
     - 137 / 156 / 193
     - 57
     - 24
   * - TT
     - 100 / 115 / 144
     - 44
     - 18
   * - FF
     - 80 / 91 / 116
     - 36
     - 15

Detailed routing's first pass took about 25 minutes and left 17,448 violations, and each later pass
took about as long::

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 17448.
   [INFO DRT-0195] Start 1st optimization iteration.

The global route's layer use shows why. M2 and M3, where every pin is reached, carry 55% and 57% of
their tracks, while M5 and M6 carry 15%. The stock adjustment of about 0.25 on every layer lets the
global router fill the pin-access layers. The next run reserves more of M2 and M3 (0.6 and 0.45) and
less of M5 and M6 (0.15), which moves long wires up. A global route of the same placement with
those adjustments, run on its own, had no overflow and took the demand on M2 from 129,801 to 84,869
and on M3 from 201,491 to 162,287, with M5 rising from 39,705 to 83,349 and M6 from 26,200 to 47,376.
Whether that makes detailed routing faster is for the next run to show.

Not finished here: detailed routing, the ECO stage, fill, GDS, the routed tile's views and the whole
sign-off run. The previous attempt on the older RTL (admission limit 19) was stopped in its second
detailed-routing pass when the admission fix made it obsolete.
