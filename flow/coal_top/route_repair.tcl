# Top repair on the global route that the detailed router follows
# A fresh route of the global-route stage's database takes other ways around its new cells and
# misses setup by about 90 ps at SS (top-cts-12), so the routes are made once here and the repair
# works on them. The next stage legalizes and routes afresh (flow/coal_top/route_legal.tcl),
# because an incremental route of legalization's moves (global_route -end_incremental) runs many
# times longer than a whole route, and a second whole route in one session leaves the resizer's
# estimates without routes to some pins (EST-0026).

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
# buffers and one hold cell each over their 55 um of pins, three cells to a row. A second hold cell
# a bit overfills it and leaves overflow and router violations at the first tile's edge
# (top-route-9), so the margin's cells and their nets are kept as they are here, and the ECO stage
# mends their hold on extracted wires, first by threshold swaps in place.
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
