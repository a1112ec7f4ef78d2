# Clock tree, then setup and hold repair at the slow and fast corners

set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir flow_sdc.tcl]
read_db $build/3_place.odb
read_flow_sdc
source $platform_dir/setRC.tcl
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

source $block_dir/clock.tcl

# Port budgets follow the tree
# The SDC is read again once the tree stands, so that every port delay counts from the mean
# clock arrival at the registers.
set ::clock_tree_built 1
read_flow_sdc
set_propagated_clock [all_clocks]

# Shift paths
# scan_en is left free here, so that the chains' flop-to-flop paths also get hold repair. Sign-off
# times them in mode scan with scan_en held at 1.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
detailed_placement
write_db $build/4_1_tree.odb

# Setup repair may take the reserved SLVT cells, hold repair only LVT buffers and the level's hold
# cells
estimate_parasitics -placement
unset_dont_use $reserved_cells
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin $setup_margin
set_dont_use $reserved_cells
if {[llength $hold_cells]} {
  unset_dont_use $hold_cells
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin -max_buffer_percent $hold_buffer_percent
if {[llength $hold_cells]} {
  set_dont_use $hold_cells
}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $build/4_cts.odb

# Reports
estimate_parasitics -placement
set timing $reports/4_cts_timing.txt
report_clock_skew > $timing
report_clock_latency >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $timing
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded >> $timing
report_design_area
