# Share of SLVT cells among a level's standard cells, against the specification's 25%
# Run in openroad with DESIGN (.odb, or .def over the kit's LEFs).

set limit 0.25

proc finish {verdict message} {
  puts "$verdict slvt_share $message"
  exit [expr {$verdict ne "PASS"}]
}

if {![info exists ::env(DESIGN)] || ![file readable $::env(DESIGN)]} {
  finish FAIL "no readable DESIGN given"
}
set design $::env(DESIGN)
set name $design
source [file join [file dirname [file normalize [info script]]] .. flow lib platform.tcl]
if {[catch {
  if {[file extension $design] eq ".def"} {
    read_lef $tech_lef
    foreach lef $cell_lefs {
      read_lef $lef
    }
    read_def $design
  } else {
    read_db $design
  }
} message]} {
  finish FAIL "$name cannot be read: $message"
}

# Standard cells without taps, fill, decap or hardened blocks
set cells 0
set fast_cells 0
set blocks 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr blocks
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr fast_cells
  }
}
if {$cells == 0} {
  finish FAIL "$name has no standard cells"
}

set share [expr {double($fast_cells) / $cells}]
set figures [format "%s: %d SLVT of %d standard cells (%.2f%%, limit %.0f%%), %d blocks left out" $name \
  $fast_cells $cells [expr {100 * $share}] [expr {100 * $limit}] $blocks]
if {$share > $limit} {
  finish FAIL $figures
}
finish PASS $figures
