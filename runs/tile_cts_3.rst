Tile clock tree 3: a balance of the gated groups against the tree's latest registers
====================================================================================

The project's clock script reads 68.5 ps of skew at SS on the signed-off tile (tile-route-7,
extracted), against the specification's 60 ps. A probe of the tree stage's database
(``4_1_tree.odb`` of tile-route-7, SS, placement estimates) showed the cause: the tree builder
gives the ungated registers a chain of nine delay buffers (``delaybuf_14_clk`` to ``_22``) so that
they meet its deepest branch at about 285 ps, but leaves some gated branches shallow, the earliest
the boundary stage's bank 5 (``u_boundary.g_bank[5].u_s6_gate``) at 221 ps, three buffers and the
gate from the root. The registers' arrivals on that database, by 10 ps bin from 220 ps: 68, 320,
440, 1,832, 1,104, 2,121, 488.

Trials of the tree stage, each from tile-route-7's detailed placement (``3_place.odb``, the same
file) in a build folder of their own, with a balance step after the tree builder: the top's
``clock_balance.tcl`` made usable without tiles, which measures each group of registers (a clock
gate's registers, or a leaf buffer's) at SS on placement estimates and puts pad buffers ahead of
the groups that are early, in two rounds. Eight threads pinned to four cores each, beside the top's detailed route.
Figures are arrivals at the register clock pins at SS on placement estimates, and the project's
clock script (``scripts/clock_skew.tcl``) on the stage's database.

.. list-table::
   :header-rows: 1

   * - trial
     - setting
     - pads
     - arrivals after the balance (ps)
     - result
   * - 1
     - every group, target at 90% of the registers, BUFx4 pads counted at 25 ps, launch lead 30 ps
     - 480
     - 245.4 to 318.3
     - worse: a pad at one register's pin makes its leaf net drive a buffer, so the net's other
       registers become groups of one in the second round and take pads each (the read-return
       registers behind ``u_rr_stage.g_bank[1]``'s gate reached 320 ps)
   * - 2
     - only the clock gates' groups, target at 99%, a group's latest register held within half a
       pad of the target
     - 55
     - 245.6 to 299.8
     - 54.2 ps spread; the half pad and the pads' true delay let groups run past the target
   * - 3
     - only the gates' groups, target at the latest register (285.2 ps), no group's latest
       register past it, BUFx2 pads counted at 15 ps
     - 76
     - 258.4 to 297.5
     - clock script 42.5 / 31.9 / 25.2 ps at SS / TT / FF; the pads took 21 to 26 ps each, so
       three-pad groups overshot (``u_staging.g_bank[5].g_row[0]`` at 301 ps); after the stage's
       repair setup -41.37 ps, hold +2.21 ps, 3,492 hold buffers
   * - 4
     - as 3 with BUFx4 pads at 25 ps
     - 38
     - 245.5 to 288.4
     - clock script 45.4 / 37.1 / 32.4 ps; setup -53.68 ps, hold +2.83 ps, 3,167 hold buffers
   * - 5
     - as 3 with the pads counted at their measured 24 ps
     - 48
     - 245.6 to 285.2
     - taken to the global route (below)

Trial 5 through the global route, against tile-route-7 at the same stages (the same flow and
placement, without the balance):

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-7
     - trial 5
   * - clock script after the tree stage (SS / TT / FF, estimates)
     - 59.2 / 45.1 / 37.3 ps
     - (not run; trial 3: 42.5 / 31.9 / 25.2)
   * - after the tree stage's repair: setup, hold; hold buffers
     - -42.36 ps, +3.05 ps; 3,457
     - -54.90 ps, +3.11 ps; 3,119
   * - global route before repair: setup, hold
     - -28.33 ps, -1.97 ps
     - -38.96 ps, -6.27 ps
   * - after the global route's repair: setup (TNS), hold
     - -29.77 ps (-349.22 ps), +2.98 ps
     - -14.43 ps (-64.57 ps), +2.81 ps
   * - global route overflow; cells
     - 0; 46,313
     - 0; 46,185
   * - clock script on the global route's database (SS / TT / FF, estimates)
     - 59.1 / 44.9 / 37.1 ps
     - 39.9 / 31.9 / 27.4 ps
   * - clock script on the routed, extracted tile
     - 68.5 / 50.7 / 40.8 ps
     - not routed
   * - stage time on four cores: tree, global route
     - (240 s and 648 s at eight)
     - 467 s, 778 s

The worst slew of the tree stays at the clock port's own net (``clkbuf_0_clk/A``, 78.3 ps at SS on
estimates in both, 55.0 ps once routed in tile-route-7). On tile-route-7 the routed, extracted
skew read 9.4 ps more than the global route's estimate; the same gap would put trial 5 at about
49 ps, which is not measured.

Trial 5 meets the specification's skew with 11 ps to spare on estimates and leaves the global
route's setup 15 ps better. It is not in the flow: the signed-off tile (tile-route-7) and the
top built over its views this session would both have to be built again, which does not fit in
this session beside the top's route. The change, on f57cb19, is the tile's clock script and setup
below, and ``flow/lib/clock_balance.tcl``, a copy of ``flow/coal_top/clock_balance.tcl`` with the
differences after it; once taken, the top sources the same file and its own copy goes.

Tile (``git diff``)::

   diff --git a/flow/coal_tile/clock.tcl b/flow/coal_tile/clock.tcl
   index d35bf36..f61a095 100644
   --- a/flow/coal_tile/clock.tcl
   +++ b/flow/coal_tile/clock.tcl
   @@ -14,3 +14,6 @@ clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
      -macro_clustering_max_diameter $clock_gate_cluster_diameter \
      -repair_clock_nets
    set_propagated_clock [all_clocks]
   +
   +# Balance: groups of registers that the builder left early take pads ahead of their gate or leaf
   +source $flow_dir/clock_balance.tcl
   diff --git a/flow/coal_tile/setup.tcl b/flow/coal_tile/setup.tcl
   index 20f119f..df4f90b 100644
   --- a/flow/coal_tile/setup.tcl
   +++ b/flow/coal_tile/setup.tcl
   @@ -96,6 +96,20 @@ set clock_cluster_diameter 30
    # the two on the clock port's own net reads under 45 ps at SS.
    set clock_gate_cluster_size 8
    set clock_gate_cluster_diameter 20
   +# The tree builder balances the gated branches against the ungated registers only coarsely: on
   +# tile-route-7 the boundary stage's bank 5 arrived 221 ps at SS on the placed tree and the delay
   +# chains of the ungated registers 285 ps. Register groups (a gate's registers, or a leaf buffer's)
   +# earlier than the arrival below which clock_balance_share of the registers lie take pad buffers
   +# ahead of their gate or leaf buffer (flow/lib/clock_balance.tcl); a group whose launch paths lack
   +# the slack may stay clock_launch_lead (ps) early.
   +set clock_pad_buffer BUFx2_ASAP7_75t_L
   +set clock_pad_delay 24.0
   +set clock_balance_share 1.0
   +set clock_balance_gates_only 1
   +set clock_balance_ceiling 1
   +set clock_balance_ceiling_allowance 0.0
   +set clock_launch_lead 30.0
   +set clock_tile_offset 0.0
    # At a hold margin of 8 ps the tree stage took 4,629 hold buffers (2,792 at 4 in tile-route-3), and global
    # routing then needed over 150 extra iterations against 10. Flat timing reads hold inside each
    # tile as the tile alone does (+3.0 ps in tile-eco-2), so the margin stays at 4 and the threshold

``flow/lib/clock_balance.tcl`` against ``flow/coal_top/clock_balance.tcl`` (``diff``)::

   1c1,2
   < # Top clock balance, sourced by clock.tcl once the tree builder has built the leaves
   ---
   > # Clock balance, sourced by a level's clock.tcl once the tree builder has built the leaves.
   > # A level without hardened blocks (no tile_master) balances its register groups alone.
   11a13,15
   >   if {![info exists ::tile_master]} {
   >     return 0.0
   >   }
   37c41
   <     if {[get_property $cell ref_name] eq $::tile_master} {
   ---
   >     if {[info exists ::tile_master] && [get_property $cell ref_name] eq $::tile_master} {
   85c89
   <       if {[regexp {^(BUF|ICG)} $ref] || $ref eq $::tile_master} {
   ---
   >       if {[regexp {^(BUF|ICG)} $ref] || ([info exists ::tile_master] && $ref eq $::tile_master)} {
   185c189
   <   set tile_mean [expr {[tcl::mathop::+ {*}$tile_means] / [llength $tile_means]}]
   ---
   >   set tile_mean [expr {[llength $tile_means] ? [tcl::mathop::+ {*}$tile_means] / [llength $tile_means] : 0.0}]
   187a192,198
   >     # A level may pad only its clock gates' groups (clock_balance_gates_only), and hold each
   >     # group's latest register at most clock_balance_ceiling_allowance (ps) after the target
   >     # (clock_balance_ceiling).
   >     if {[info exists ::clock_balance_gates_only] && $::clock_balance_gates_only && !$tile
   >         && ![string match ICG* [get_property [get_cells -of_objects [get_pins $input]] ref_name]]} {
   >       continue
   >     }
   202a214,217
   >     }
   >     if {[info exists ::clock_balance_ceiling] && $::clock_balance_ceiling && !$tile} {
   >       set latest [tcl::mathfunc::max {*}[dict get $groups $input]]
   >       set pads [expr {min($pads, int(floor(($group_target + $::clock_balance_ceiling_allowance - $latest) / $clock_pad_delay)))}]

Not run: the detailed route, the ECO, sign-off and the clock script on an extracted tile with the
balance. A detailed route of trial 5 was started late in the session at 14 threads and stopped in
its fresh global route (57 of 100 extra iterations after 30 minutes), since
it could not finish before the session's end.
