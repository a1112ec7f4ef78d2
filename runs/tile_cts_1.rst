Tile clock tree 1: hold margin and the scan enable
=================================================

The first clock tree of the tile ran on the tile-place-3 database, as a trial in a build folder of
its own (flow/lib/clock_tree.tcl with the settings of commit 5cbe5d2, except where the table says).
The tree itself came out well. Taken midway between early and late arrival at SS, every register's
clock arrives between 220 and 260 ps, and the gated branches (clock gate, then two buffer levels)
sit at the top of that range. report_clock_skew shows 160 ps only because it sets the fast corner's
early arrival against the slow corner's late one.

Hold repair was the problem. With a 10 ps hold margin the repair found 4,541 endpoints and added
6,077 buffers (7.6% of the area). At no margin only 1,223 endpoints fail (377 scan inputs, 846 data
inputs), most of them input ports with a 0 ps minimum delay against registers that sit up to 40 ps
after the mean arrival::

   Startpoint: in_addr[159] (input port clocked by clk)
   Endpoint: u_ingress.g_lane[4].skid_word[67]_reg
   slack (VIOLATED)   -26.58

The inputs need those buffers, because the top's ingress ports reach the tile pins without a
register. The margin mostly added buffers to register paths that already held. With the margin at
4 ps, which still covers the few picoseconds that flat timing loses against a block timed alone, the
repair took 1,983 endpoints and 3,058 buffers (3.8%).

The trial's global route then showed the scan enable with 6,470 unbuffered pins and a slew of 75 ns.
Placement's repair skipped the net because the functional constraints hold ``scan_en`` at 0, so its
repair now lifts that case analysis. The trial's repair of that net on routed estimates then ran
for 40 minutes in the incremental global route, so the flow no longer reroutes incrementally after
repair: the next stage routes the repaired placement afresh.

.. list-table::
   :header-rows: 1

   * - run
     - hold margin
     - hold endpoints
     - hold buffers
     - setup WNS after repair
     - hold WNS after repair
   * - trial 1
     - 10 ps
     - 4,541
     - 6,077
     - +0.8 ps
     - not reported (the report step stopped on an option the installed timer no longer takes)
   * - trial 2
     - 4 ps
     - 1,983
     - 3,058
     - +2.3 ps
     - +2.4 ps
