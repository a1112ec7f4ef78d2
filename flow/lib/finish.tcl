# Filler, supply connections and the final database, DEF and netlist

source [file join [file dirname [info script]] open.tcl]
read_db $build/5_2_route.odb

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $filler_cells $tap_cell] $build/6_final.v
