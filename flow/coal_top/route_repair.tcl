# Top: the global route that the detailed router follows, and repair on its wires
# The global-route stage repairs on the routes that it makes itself and then legalizes. A fresh
# route of its database (top-cts-12, 3cf54bc), which the routing stage made before detailed
# routing, read setup -89.16 ps at SS where the stage had ended at +0.08 ps: with the new cells in
# place the router took other ways (in a probe that routed it without pin access, a net of five
# loads over 115 um, net18023 from input buffer 7's read row to memory port 0, went on M2 and M3
# at -148.2 ps). Here the routes are made once and the repair works on them. Legalization's moves are then routed afresh
# from the legalized placement: an incremental route of them (global_route -end_incremental) was
# still in its maze iterations after 80 minutes on one thread, where a whole route takes about ten.
# The detailed-routing stage takes these guides from the database as they are.

set stage_corners {SS FF}
source [file join [file dirname [info script]] .. lib open.tcl]
source [file join $flow_dir flow_sdc.tcl]
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform_dir/setRC.tcl
restrict_cells
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_1_congestion.rpt -allow_congestion
estimate_parasitics -global_routing
set timing $reports/5_2_1_repair_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing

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

# Legalization and the route again; the repaired placement is kept before legalization too
write_db $build/5_2_0_repaired.odb
detailed_placement
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_1_congestion_legal.rpt -allow_congestion
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# Overflow left after the incremental route stops the stage at the limits of the routing stage
set overflow 0
set most 0
foreach report [list $reports/5_2_1_congestion_legal.rpt] {
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] \n] {
      if {[regexp {overflow:\s*(\d+)} $line -> units]} {
        incr overflow $units
        set most [expr {max($most, $units)}]
      }
    }
    close $channel
  }
}
puts "Routes for the detailed router: $overflow units of overflow, at most $most in a cell"
write_db $build/5_2_1_repair.odb
if {$overflow > $route_overflow_limit || $most > 2} {
  error "the routes left $overflow units of overflow, at most $most in a cell"
}

set channel [open $timing a]
puts $channel "\nAfter repair, legalization and the incremental route"
close $channel
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $timing
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area
