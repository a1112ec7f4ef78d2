Top clock tree 1: the tree is too deep and unbalanced
======================================================

The first clock tree of the top ran in a build folder of its own with the tile's views taken from
the tile's clock-tree database (tile-route-1 after its clock tree, so the tile's timing model carries
its insertion delay but estimated wires). The top's RTL, flow and constraints are those of commit
6ecc177. Placement met the placement target: worst setup slack -4.5 ps at SS with ideal clocks
(``core_rdata[14]_reg`` to ``mem_addr[371]``), hold +19.1 ps, 52,570 cells of which 457 SLVT. The
sixteen own chains were stitched with 869 to 884 flops in the fifteen ``clk`` chains and 79 in the
``reg_clk`` chain.

The stage then failed. The tree builder put the 160 clock gates and the eight tile clock pins on one
tree and the 530 ungated registers on another, and the gated branches came out far later than the
rest. Measured by the project's clock skew script on the tree before repair:

.. list-table::
   :header-rows: 1

   * - corner
     - registers
     - tree cells
     - insertion min / mean / max (ps)
     - skew (ps)
     - worst slew (ps)
   * - SS
     - 13,342
     - 2,820
     - 100 / 399 / 474
     - 374
     - 38
   * - FF
     - 13,342
     - 2,820
     - 58 / 237 / 282
     - 224
     - 22

With the clock wires estimated on M5, as the flow's tree stage does, a listing by register group
shows the shape: the eight tile clock pins at 250 to 281 ps, so the tiles' flops near 410 to 440 ps
(the tile's own insertion is about 156 ps at SS), and the top's registers at 500 to 640 ps, the port
FIFOs and the register master early in that range and the input buffers of tiles 4 and 5 last. The
tree is about fourteen buffer levels deep across the 720 um strip, so its spread alone is 140 ps,
and the strip's registers sit about 120 ps after the tiles' flops.

Setup then failed at 7,128 endpoints, worst -259 ps on the input buffers' clock-gate enables, whose
gates sit early on the tree while the mean arrival that the port budgets count from is late. Repair
reached -72.7 ps. Hold failed by up to -132.8 ps on scan inputs between chain neighbours in different
branches, and repair stopped at its buffer limit (RSZ-0060) after 9,096 hold buffers::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [ERROR RSZ-0060] Max buffer count reached.

The floorplan stage also reported the switch strip at 50.9 um against the 66 um that the port buses
need, because the tile of tile-route-1 is 124.7 um high.

A second tree on the same placement with ``-balance_levels`` added to the tree builder, measured the
same way, gave exactly the same figures (374.2 ps of skew at SS, 2,820 tree cells), so that option is
no way out.

What the next run needs: a shallow designed trunk along the strip (a few large buffers on M7 with
a tap over each tile slot) under which the tree builder builds only the leaves, the clock gates
placed beside their registers, the tile pins fed from the trunk early by the tile's insertion delay,
and the chains ordered so that neighbours share a branch. Not run: global and detailed routing of the top, its GDS and its
sign-off.
