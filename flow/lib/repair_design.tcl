# Port buffers and electrical repair after global placement

# Slew is repaired at the fast corner too, where the tile's worst routed slew lay (net1995).
set stage_corners {SS FF}
source [file join [file dirname [info script]] open.tcl]
source [file join $flow_dir flow_sdc.tcl]
read_db $build/3_2_scan_stitch.odb
read_flow_sdc
source $platform_dir/setRC.tcl

# scan_en is held at 0 by case analysis in mode func, and repair skips a constant net, so its
# case analysis is lifted here to give the enable a buffer tree to every scan flop.
unset_case_analysis [get_ports scan_en]
restrict_cells
# The level's fanout limit for repair, set in the flow alone (see max_fanout in its settings)
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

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

write_db $build/3_3_repair_design.odb
