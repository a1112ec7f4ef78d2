# coal_top placement: global placement, port buffers and repair, detailed placement (openroad -exit)
# The shared stages read no macro Liberty, and the top needs the tile's timing model at its pins.

source [file join [file dirname [file normalize [info script]]] .. lib open.tcl]
read_liberty $tile_liberty
read_db $build/2_floorplan.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global placement
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
estimate_parasitics -placement
report_worst_slack -max > $reports/3_1_global_place.txt
report_tns >> $reports/3_1_global_place.txt
write_db $build/3_1_global_place.odb

# Port buffers and electrical repair
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_tie_fanout -separation $tie_separation [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation $tie_separation [lindex $tie_high 0]/[lindex $tie_high 1]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Setup repair, the one step allowed the reserved SLVT cells
if {$repair_setup} {
  unset_dont_use $reserved_cells
  set_dont_use $dont_use_cells
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  set_dont_use $reserved_cells
}
global_connect

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} >> $timing
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $timing
tee -quiet -file $reports/3_place_area.txt {report_design_area}
tee -append -quiet -file $reports/3_place_area.txt {report_cell_usage}

write_db $build/3_place.odb
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $build/3_place.png]
