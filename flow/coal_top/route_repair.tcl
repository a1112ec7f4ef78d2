# Top: repair on the global route that the detailed router follows
# The global-route stage repairs on the routes that it makes itself and then legalizes. A fresh
# route of its database (top-cts-12, 3cf54bc), which the routing stage made before detailed
# routing, read setup -89.16 ps at SS where the stage had ended at +0.08 ps: with the new cells in
# place the router took other ways (in a probe that routed it without pin access, a net of five
# loads over 115 um, net18023 from input buffer 7's read row to memory port 0, went on M2 and M3
# at -148.2 ps). Here the routes are made once and the repair works on them. The next stage
# legalizes the repaired placement and routes it afresh (flow/coal_top/route_legal.tcl): an
# incremental route of legalization's moves (global_route -end_incremental) was still in its maze
# iterations after 80 minutes on one thread, where a whole route takes about ten, and a second
# whole route in the same session, after legalization, ran 25 minutes with the resizer's
# estimates missing routes to pins (EST-0026) on nets that it had not touched.

set route_db 5_1_grt.odb
source [file join [file dirname [info script]] route_open.tcl]

pin_access
file delete $reports/5_2_1_congestion.rpt
# The most critical tenth of the nets are routed first and on the upper layers, as the legal stage
# routes them (flow/coal_top/route_legal.tcl gives the figures), so that the repair works on the
# kind of route that the detailed router follows.
global_route -critical_nets_percentage 10 -resistance_aware -congestion_iterations 100 -congestion_report_file $reports/5_2_1_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set timing $reports/5_2_1_repair_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing

# The west margin, 1.6 um between the die edge and the first tile, holds the read-return bits' port
# buffers and one hold cell each over their 55 um of pins, three cells to a row. On this route the
# hold repair gave each bit a second hold cell (top-route-9), which filled the margin from y = 60 to
# 135 um: legalization moved the chains off their pins' rows, and the route then left 131 units
# of overflow in the margin and at the first tile's edge, up to 8 in a cell, and the detailed route
# of that database left 28 of its 29 violations there. The margin's cells and their nets are kept
# as they are here, and the ECO stage mends their hold on extracted wires, first by threshold swaps
# in place.
set block [ord::get_db_block]
set first_tile [[$block findInst u_tile0] getBBox]
set margin_kept {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMax] > [$first_tile xMin] || [$box yMin] < [$first_tile yMin]
      || [$box yMax] > [$first_tile yMax] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lappend margin_kept $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend margin_kept $net
    }
  }
}
if {![llength $margin_kept]} {
  error "no cell in the west margin"
}
foreach object $margin_kept {
  $object setDoNotTouch 1
}
puts "West margin: [llength $margin_kept] cells and nets kept"

# Repair on these routes: electrical, setup with the reserved SLVT cells, then hold with the level's
# hold cells. The resizer routes each net that it changes as it goes.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
unset_dont_use $reserved_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $route_repair_setup_margin
set_dont_use $reserved_cells
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $route_repair_hold_setup_margin \
  -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
foreach object $margin_kept {
  $object setDoNotTouch 0
}

# The repaired placement, before legalization (flow/coal_top/route_legal.tcl)
write_db $build/5_2_0_repaired.odb
set channel [open $timing a]
puts $channel "\nAfter repair, on the routes of this stage"
close $channel
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_design_area
