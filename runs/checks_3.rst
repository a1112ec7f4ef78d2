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
