# Common start of the top's route-repair and legalization stages

set stage_corners {SS FF}
source [file join [file dirname [info script]] .. lib open.tcl]
source [file join $flow_dir flow_sdc.tcl]
read_db $build/$route_db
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
