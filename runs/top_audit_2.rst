Top audit 2: the constraint audit's rate on signoff 1.6d
========================================================

The 'tool:' rows of the top's constraint audits (``coal_top:sdc``, ``constrained``, ``exceptions``,
``clocks``) were tried again with signoff 1.6d: ``signoff run signoff/coal_top.toml --only sdc`` on
top-eco-1's routed database (with tile-eco-2's views), pinned to one core, beside the tile's
detailed route and the top's tree trials.

The run extracted the top's parasitics and began the audit of mode ``func`` at SS at 11:14 (the
audit's script written). Its table, ``audit.tsv``:

.. list-table::
   :header-rows: 1

   * - time
     - ports of the first pass (``before-port`` lines)
   * - 11:24
     - 249
   * - 11:27
     - 420 (171 in 180 s)
   * - 11:58
     - 2,380
   * - 12:22
     - 3,711
   * - 12:33
     - 5,575
   * - about 12:46
     - 6,229, every port; the second pass (``after-port``) began
   * - 12:49
     - 309 of the second pass, when the run was stopped

The first pass took about 91 minutes for 6,229 ports, 0.88 s a port, against top-audit-1's 1.15 s
a call on a machine that was also busy. With a second pass of the same size, mode ``func`` at SS
alone takes about three hours, as before, so a whole top run still cannot report these checks in a
session beside other work, and the 'tool:' rows stand with this rate. The run was stopped to free
its core; the audit reported no verdict.
