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
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_congestion.rpt -verbose
estimate_parasitics -global_routing
set timing $reports/5_2_route_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $timing

detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $route_iterations \
  -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations"
write_db $build/5_2_route.odb
