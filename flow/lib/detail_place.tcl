# Detailed placement and the placed timing reports

source [file join [file dirname [info script]] open.tcl]
read_db $build/3_3_repair_design.odb
read_sdc $sdc_func
source $platform_dir/setRC.tcl
restrict_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

# Reports
estimate_parasitics -placement
set timing $reports/3_place_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns >> $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} >> $timing
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $timing
report_design_area

# Threshold mix, standard cells without taps, fill or decap
set cells 0
set fast_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_SL $name]} {
    incr fast_cells
  }
}
puts [format "Cells %d, SLVT %d (%.1f%%)" $cells $fast_cells [expr {100.0 * $fast_cells / $cells}]]
report_cell_usage -verbose -file $reports/3_place_cells.txt

write_db $build/3_place.odb
write_def $build/3_place.def
