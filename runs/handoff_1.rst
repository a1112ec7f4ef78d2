Hand-off 1: the whole chain on the last routed databases
========================================================

``make handoff`` ran from end to end for the first time, on the last routed database of each level:
the tile of tile-route-4 (``406cfda``) with its views of the rewritten model, and the top of
top-eco-1 (``8af4219``) with the IR maps of top-route-3's sign-off (``3f9bd75``). The top's views
were written by the shared model rewrite of ``5007ea1``, one corner a session at three threads.
Neither database is signed off, so this run exercises the chain and is not a release.

The first run stopped at the layout read-back, as it must::

   FAIL handoff_gds coal_tile in .../handoff/coal_top/coal_top.gds differs from .../handoff/coal_tile/coal_tile.gds

Top-eco-1's GDS carries the tile of tile-eco-2, whose layout it merged when it was streamed, while
the tile's GDS given was tile-route-4's. The second run was given the tile GDS that top-eco-1
merged, so its layout rows come from tile-eco-2 while the tile's netlist, LEF, Liberty and SPEF come
from tile-route-4. The manifest names each file's database, and this mix shows in it.

.. list-table::
   :header-rows: 1

   * - part
     - result
     - time
   * - top views, SS / TT / FF
     - 1,486 early arcs each; 18,976 check values raised, at most 48.7 / 34.5 / 27.7 ps; 30 or 31
       batched searches each
     - 710 / 774 / 797 s, 3.5 GB
   * - IR map
     - ``PASS ir_map 8 instances, worst 11.89 mV of 21.0 mV``
     - the read-backs and bad cases together about 15 minutes
   * - views
     - ``PASS handoff_views 2 LEF abstracts and 6 Liberty models read``
     -
   * - timing, tile and top
     - ``PASS handoff_timing coal_tile netlist and SPEF at SS, TT, FF linked``, the same for
       ``coal_top``
     -
   * - layout
     - ``PASS handoff_gds coal_top places coal_tile 8 times in R0, one copy of its layout, 188 cells``
     -
   * - bad cases
     - a truncated Liberty (``STA-0164``), a truncated SPEF (27,048 driven nets without parasitics),
       seven placements and a second tile cell each fail as they must
     -
   * - manifest
     - ``PASS handoff 39 files`` with size, SHA-256, commit and database of each
     -

Not checked
-----------

- The hand-off holds no check that the tile's GDS and its netlist, LEF and models come from one
  database. The layout read-back compares the tile inside the top's GDS with the tile's GDS, and
  LVS in sign-off ties a GDS to its netlist, but a tile GDS of another run passes here, as the
  second run shows.
- The hand-off of a signed-off pair (the next tile and the top routed over it) is not made.
