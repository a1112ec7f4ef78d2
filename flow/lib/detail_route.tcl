# Global routing of the repaired placement, then detailed routing

set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
read_db $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
file delete -force $reports/5_2_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_congestion.rpt -allow_congestion \
  -verbose

# Overflow of a track or two a cell is left to the detailed router, which clears it locally. This
# fresh route of tile-route-4 ended with 3 units at the tile's south edge after 93 extra iterations,
# and tile-route-5's with 80 in 75 cells of the ingress pin band (y under 5.2 um, M3 and M5), two in
# five of them, where the global-route stage's own route of the same cells before legalization had
# none. Tile-route-6, with 32 loads a net and 3,457 hold buffers from the tree stage, left 156 units
# in 143 cells of the same band (139 of them under y = 5 um, at both ends of the edge), one or two
# a cell. The detailed router cleared tile-route-5's 80. More than 200 units, or more than two in a
# cell, stops the stage.
set overflow 0
set most 0
if {[file exists $reports/5_2_congestion.rpt]} {
  set channel [open $reports/5_2_congestion.rpt]
  foreach line [split [read $channel] \n] {
    if {[regexp {overflow:\s*(\d+)} $line -> units]} {
      incr overflow $units
      set most [expr {max($most, $units)}]
    }
  }
  close $channel
}
puts "Global route before detailed routing: $overflow units of overflow, at most $most in a cell"
if {$overflow > 200 || $most > 2} {
  error "global route left $overflow units of overflow, at most $most in a cell (200 units, two a cell, go to the detailed router)"
}
estimate_parasitics -global_routing
set timing $reports/5_2_route_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $timing

if {[info exists route_threads]} {
  set_thread_count $route_threads
}
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations"
write_db $build/5_2_route.odb
