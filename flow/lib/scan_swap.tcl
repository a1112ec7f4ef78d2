# Link the netlist and swap every flop for its scan twin

source [file join [file dirname [info script]] open.tcl]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $synth_top

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap by rebuilding each flop under its own name, because the twin has two more pins and
# dbInst swapMaster refuses masters whose pin lists differ.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $scan_twin [$master getName]]} {
    if {[regexp {^(DFF|SDFL|DHL|DLL)} [$master getName]]} {
      error "[$inst getName] is a [$master getName], which has no scan twin"
    }
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin [$master getName]]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

write_db $build/2_1_scan_swap.odb
