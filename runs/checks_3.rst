Own checks 3: the constraint stand-in on a database with threshold swaps
========================================================================

``make top-constraints`` had passed on top-route-3, which holds LVT and SLVT cells only. On
top-eco-1 (``8af4219``), whose threshold swaps leave RVT cells, mode func failed::

   Endpoints bounded by set_max_delay alone: 1
   Unconstrained endpoints: 2091
     centre_rst_n_reg/D
     input_slice[0].u_input_buffer.rst_n_reg/D
     u_tile6/csr_wdata[15]
     ...

The first path's startpoint was ``u_reset_pipeline.stage_rst_n_reg/QN`` as an internal pin, a
register that the clock tree reaches (its clock net is driven by a ``clk`` leaf buffer). The
register is an ``SDFHx1_ASAP7_75t_R``. The check read the Liberty of the level's flavours only (LVT
and SLVT), so OpenSTA saw the 1,936 RVT cells as black boxes and every path through them as
unclocked. The check was failing for the wrong reason, and a design with fewer RVT cells could as
well have passed with paths left out.

The fix is in ``flow/lib/check_constraints.tcl``. The RVT Liberty is read before the database, as the
ECO stage does, and the check fails on any core or block instance whose master has no timing model,
naming the masters and their counts. The rule for endpoints that ``set_max_delay`` alone bounds is
now one proc (``flow/lib/path_bounds.tcl``), which flat timing sources too.

Runs
----

Both on top-eco-1's final database with tile-route-4's views, mode func, one thread.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - check with RVT Liberty (the new script)
     - ``Constraint checks passed in func``, 2 endpoints bounded by ``set_max_delay`` alone (the two
       reset synchronizers' first stages, as on top-route-3)
   * - the same script without the RVT Liberty (a copy, by hand, not kept)
     - fails: ``cells without a timing model: ... BUFx4_ASAP7_75t_R 1170 SDFHx1_ASAP7_75t_R 111 ...;
       unconstrained endpoints in func: 2091``

The tile's check on its stitched database still passes (0 endpoints bounded alone, 18 s). Mode scan
and the two SDC bad cases were not run again on top-eco-1.

Flat timing: drivers without parasitics
---------------------------------------

The flat session had reported 4,802 drivers without parasitics, about 600 a tile, unexplained. They
are the outputs of the clock tree's dummy loads (``clkload*``, 592 in each tile and 66 in the top),
which the tree builder leaves unconnected: in both DEFs no net holds a ``clkload`` output, and
neither SPEF names one. Every driven net of both netlists has its D_NET in its own SPEF (44,749 in
the tile, 69,681 in the top), and on the tile's port nets OpenSTA adds the top's wire and the tile's
together (``u_tile0/csr_addr[0]``: 0.35 fF from the top and 7.09 fF from the tile). The flat figures
were therefore not optimistic for this reason. On a small two-level case, reading the tile's SPEF
before the top's dropped the tile's side of every port net, so the top's is read first, and the
script now says why.

``scripts/flat_timing.tcl`` now reads OpenSTA's annotation report strictly (an unread line or a count
that disagrees with the names fails). A driver pin with no net passes and is named in the report;
any other driver without parasitics, or with a load missing from them, fails the run before timing.
A copy that skips one tile's SPEF (by hand, not kept) fails with::

   FAIL flat_timing func FF: 43321 drivers without parasitics and 1428 with a load missing from them,
   besides 4802 open outputs (first u_tile3/_35196_/Y, ...)

The script at FF in mode func on tile-eco-2's and top-eco-1's sign-off outputs (2,207 s, 8.4 GB)
writes the same slack table, line for line, as before: hold -30.7 ps tiles to top, -21.9 ps inside
the top, -1.9 ps top to tiles. Coupling between the levels is not modelled, since each level was
extracted alone, and the three corners' SPEFs come from one extraction.
