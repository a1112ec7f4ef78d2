Top route 1: the designed clock tree closes after repair; global routing stopped in overflow
===========================================================================================

The top of commit 6c0a19c (RTL, constraints and placement as in top-cts-1), with the tile's views
from the tile's clock-tree database, since the routed tile was not ready when the top started. The
top's synthesis ran again and gave the same netlist, so floorplan and placement were those of
top-cts-1: placed -4.5 ps at SS with ideal clocks, 52,570 cells.

Clock tree (the trunks of ``flow/coal_top/clock.tcl`` chosen in top-cts-2)
----------------------------------------------------------------------------

The stage log::

   clock trunk: 8 tile taps, 8 strip taps, 4 chain buffers
   clock gates: 286 leaf buffers of our own, 12 gates left to the tree builder
   clock balance round 0: registers' arrivals at SS min 380.2, 10% 515.7, median 537.7, 90% 608.1, max 658.9 ps
   clock balance round 1: registers' arrivals at SS min 508.3, 10% 519.8, median 542.4, 90% 608.1, max 658.9 ps
   clock balance: 278 pad buffers
   scan reorder: 16 chains, clock-group changes along the chains 12306 before and 657 after, 12304 links moved, 1 buffers removed

Repair at SS and FF with the port budgets re-read, scan_en free:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
     - cells added
   * - tree built, before repair
     - -131 / -25,604 (trial 7 of top-cts-2, same tree)
     - -134.5 / -60,048 at FF, 5,393 endpoints
     -
   * - after setup repair
     - -15.4 / -63.5
     -
     - 395 resized, 65 buffers
   * - after hold repair
     -
     - +4.0 / 0
     - 8,770 hold buffers (+0.7% area)
   * - stage report (4_cts.odb)
     - -11.8 / -56.1
     - +1.4 / 0
     - 96,673 um2 with the tiles, 75% of the core

Before the scan reorder (a run of the same stage with the reorder left out), hold repair stopped at
its buffer limit with 9,893 endpoints failing and -114 ps left::

   [INFO RSZ-0032] Inserted 8815 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The project's clock-skew script on 4_cts.odb (estimated wires, the 13,255 ``clk`` registers of the
strip; the tiles' flops, behind their clock pins, are not counted) gave insertion 297.5 to 393.1 ps
(mean 322.1) and 95.6 ps of skew at SS, 177.9 to 233.4 ps and 55.5 ps of skew at FF, and clock
slew up to 49.6 ps (SS) at ``u_tile0/clk``. Its TT session failed: the tile views of this run had
no TT model.

Global route
------------

The first pass left overflow, and the router's extra iterations (up to 100) took about two minutes
each. After fourteen, 35 minutes in, the stage was stopped to give the cores to the tile's
routing; the overflow had not been cleared. The floorplan stage of the same run had warned::

   switch strip: 50.88 um over tiles of 124.74 um (at least 66.0 um wanted)
   WARNING: the switch strip is 15.1 um short

so the first suspect is the strip, which carries the four 276-bit port buses east and west on 15 um
less than their horizontal tracks need. Not run: detailed routing, ECO, fill, GDS and sign-off of
the top.

What the next run needs: a strip of at least 66 um (a shorter tile, or a die that keeps four bump
rows and grows, each a change to the plan that the design review must take), then the same tree on
the routed tile's views.
