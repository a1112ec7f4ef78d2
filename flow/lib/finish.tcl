# Filler, supply connections and the final database, DEF and netlist

source [file join [file dirname [info script]] open.tcl]
read_db $build/5_3_eco.odb

# Gaps beside SLVT cells take SLVT fillers, and beside RVT cells (the ECO's threshold swaps) RVT
# fillers, so that each threshold implant stays continuous. RVT masters are in the database only
# where the ECO swapped a cell.
set fillers [concat $filler_cells [string map {_L _SL} $filler_cells]]
foreach filler [string map {_L _R} $filler_cells] {
  if {[[ord::get_db] findMaster $filler] ne "NULL"} {
    lappend fillers $filler
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] $build/6_final.v
