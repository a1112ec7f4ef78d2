# Flat timing of coal_top with its eight tiles, from sign-off's final netlists and parasitics
# Run in sta from the repository root with TILE_OUT and TOP_OUT (the two levels' sign-off folders),
# CORNER (SS or FF), MODE (func or scan) and REPORT (the text report to write). SDC replaces the
# mode's constraints, for the bad case.
# Sign-off times each level alone, the top against the tile's timing model, so paths that cross a
# tile's edge are only seen here.

proc finish {verdict message} {
  puts "$verdict flat_timing $message"
  exit [expr {$verdict ne "PASS"}]
}

foreach variable {TILE_OUT TOP_OUT CORNER MODE REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "no $variable given"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set label "$mode $corner"
set corner_names [dict create SS {SS slow} FF {FF fast} TT {TT typical}]
if {![dict exists $corner_names $corner]} {
  finish FAIL "$label: unknown corner"
}

# Files of one level's sign-off run
proc level_files {out} {
  set netlist $out/layout/final.v
  if {![file readable $netlist]} {
    finish FAIL "$::label: no final netlist $netlist"
  }
  set spef ""
  foreach name [dict get $::corner_names $::corner] {
    foreach candidate [glob -nocomplain $out/parasitics/*.spef] {
      if {[string match -nocase "*$name*" [file tail $candidate]]} {
        set spef $candidate
      }
    }
    if {$spef ne ""} {
      break
    }
  }
  if {$spef eq ""} {
    finish FAIL "$::label: no $::corner parasitics in $out/parasitics"
  }
  return [list $netlist $spef]
}
lassign [level_files $::env(TILE_OUT)] tile_netlist tile_spef
lassign [level_files $::env(TOP_OUT)] top_netlist top_spef

# Kit Liberty of the corner
source [file join [file dirname [file normalize [info script]]] .. flow lib platform.tcl]
foreach flavour {L SL R} {
  foreach lib [kit_liberty $flavour $corner] {
    read_liberty $lib
  }
}

# Both levels linked flat, each tile copy with its own parasitics
read_verilog $tile_netlist
read_verilog $top_netlist
link_design coal_top
set tiles [get_cells u_tile*]
if {[llength $tiles] != 8} {
  finish FAIL "$label: [llength $tiles] tile instances linked, 8 expected"
}

# The top's SPEF must be read first. OpenSTA joins a tile's port net to the top net on the tile pin,
# and a top D_NET read afterwards would replace the joined network and drop the tile's side of it.
read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/sdc/coal_top_$mode.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]

# Parasitic annotation
# The clock tree's dummy loads (clkload*) leave their output open. A driver pin with no net has no
# wire in either SPEF and no fanout to time, so it is counted and named in the report but passes.
# Any other driver without parasitics, or with a load missing from its parasitics, fails the run
# before timing, because its net would be timed as a lumped zero wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
set found [dict create]
set section ""
set open_outputs {}
set unannotated {}
set partial {}
foreach line $annotation {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    set section $kind
    dict set found $kind $count
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin is_leaf] && [$pin net] eq "NULL"} {
      lappend open_outputs $name
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$section eq "partially unannotated" && [regexp {^  \S+$} $line]} {
    continue
  } elseif {$line ne ""} {
    finish FAIL "$label: unread annotation line '$line'"
  }
}
if {[dict size $found] != 2
    || [dict get $found unannotated] != [llength $open_outputs] + [llength $unannotated]
    || [dict get $found "partially unannotated"] != [llength $partial]} {
  finish FAIL "$label: annotation report does not match its own counts"
}

set channel [open $report w]
puts $channel "Flat timing of coal_top, mode $mode, corner $corner"
puts $channel "netlists $top_netlist $tile_netlist"
puts $channel "parasitics $top_spef $tile_spef"
puts $channel "drivers without parasitics [expr {[llength $open_outputs] + [llength $unannotated]}],\
  open outputs (no net) among them [llength $open_outputs]; drivers with a load missing from their\
  parasitics [llength $partial]"
if {[llength $unannotated] || [llength $partial]} {
  foreach name $unannotated {
    puts $channel "no parasitics $name"
  }
  foreach name $partial {
    puts $channel "load missing $name"
  }
  close $channel
  set names [lrange [concat $unannotated $partial] 0 4]
  finish FAIL "$label: [llength $unannotated] drivers without parasitics and [llength $partial] with a\
    load missing from them, besides [llength $open_outputs] open outputs (first [join $names {, }];\
    see $report)"
}
puts "$label: drivers without parasitics [llength $open_outputs], every one an open output"

# Test control
# With scan_en held high, as in shift, OpenSTA passes only the falling clock edge through the kit's
# clock gate, and every register behind a gate goes untimed. Mode scan is therefore timed with
# scan_en free, which times shift (SI) and capture (D) together at the scan clocks.
if {$mode eq "scan"} {
  unset_case_analysis [get_ports scan_en]
}

# Path classes
# Registers are sorted by the tile they sit in, and the top's own registers form class "top".
set groups [dict create]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile[0-7])/} $name -> owner]} {
    dict lappend groups $owner [get_full_name [get_cells -of_objects $pin]]
  } else {
    dict lappend groups top [get_full_name [get_cells -of_objects $pin]]
  }
}
foreach group [concat top [lsort [dict keys $groups]]] {
  if {![dict exists $groups $group]} {
    finish FAIL "$label: no registers found in $group"
  }
}

# The least slack over the path groups (clk, reg_clk, path delay): find_timing_paths gives one path
# for each group, in group order, so the first is not the worst.
proc worst {side from to} {
  set paths [find_timing_paths -path_delay $side -from $from -to $to -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  set least ""
  foreach path $paths {
    set slack [$path slack]
    if {$least eq "" || $slack < $least} {
      set least $slack
    }
  }
  return [format %.1f [expr {$least * 1e12}]]
}

puts $channel [format "%-28s %12s %12s" class "setup (ps)" "hold (ps)"]
set failed {}
set rows {}
for {set index 0} {$index < 8} {incr index} {
  set tile u_tile$index
  set registers [get_cells [dict get $groups $tile]]
  lappend rows [list "inside $tile" $registers $registers]
  if {$index < 7} {
    set next [get_cells [dict get $groups u_tile[expr {$index + 1}]]]
    lappend rows [list "$tile to u_tile[expr {$index + 1}]" $registers $next]
  }
}
set top_registers [get_cells [dict get $groups top]]
set tile_registers {}
for {set index 0} {$index < 8} {incr index} {
  lappend tile_registers {*}[dict get $groups u_tile$index]
}
set tile_registers [get_cells $tile_registers]
lappend rows [list "tiles to top" $tile_registers $top_registers]
lappend rows [list "top to tiles" $top_registers $tile_registers]
lappend rows [list "inside top" $top_registers $top_registers]

foreach row $rows {
  lassign $row class from to
  set setup [worst max $from $to]
  set hold [worst min $from $to]
  puts $channel [format "%-28s %12s %12s" $class $setup $hold]
  foreach value [list $setup $hold] {
    if {$value ne "" && $value < 0} {
      lappend failed "$class $value"
    }
  }
}

# Clocked registers
# A register counts as clocked when a clock reaches its clock pin on the edge it launches on.
proc clocked_on_launch {pin} {
  set vertex [lindex [$pin vertices] 0]
  set launch {}
  set edges [$vertex out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      foreach arc [$edge timing_arcs] {
        lappend launch [$arc from_edge_name]
      }
    }
  }
  $edges finish
  foreach transition [lsort -unique $launch] {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      if {[string match "*(clock *" [[$paths next] tag]]} {
        $paths finish
        return 1
      }
    }
    $paths finish
  }
  return 0
}

sta::worst_slack_cmd max
set clock_pins [all_registers -clock_pins]
set unclocked [dict create]
foreach pin $clock_pins {
  if {![clocked_on_launch $pin]} {
    dict set unclocked [get_full_name $pin] 1
  }
}

# Timed endpoints
# An endpoint that set_max_delay bounds from every input that reaches it counts as timed. Both modes'
# constraints hold scan_en, so the pins that it alone reaches (the scan flops' and clock gates' SE)
# are timed in neither mode and are counted apart.
source [file join [file dirname [file normalize [info script]]] .. flow lib path_bounds.tcl]

set bounded_ends [dict create]
set bounded 0
set scan_enable 0
set untimed {}
foreach error [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set message [lindex $error 0]
  set names [lrange $error 1 end]
  if {[string match "*unclocked register/latch pin*" $message]} {
    foreach name $names {
      dict set unclocked $name 1
    }
    continue
  }
  if {![string match "*unconstrained endpoint*" $message]} {
    finish FAIL "$label: unread check_setup line '$message'"
  }
  foreach name $names {
    set port [get_ports -quiet $name]
    if {[llength $port] == 1} {
      set endpoint [sta::get_port_pin $port]
    } else {
      set endpoint [get_pins -quiet $name]
    }
    if {[llength $endpoint] != 1} {
      lappend untimed $name
      continue
    }
    set starts [get_fanin -to $endpoint -startpoints_only -flat]
    set ports {}
    foreach start $starts {
      if {[$start is_top_level_port] && [get_property $start direction] eq "input"} {
        lappend ports $start
      }
    }
    if {[llength $starts] == 0 || [llength $ports] < [llength $starts]} {
      lappend untimed $name
    } elseif {[llength $ports] == 1 && [get_full_name [lindex $ports 0]] eq "scan_en"} {
      incr scan_enable
    } else {
      set timed 1
      foreach port $ports {
        if {![dict exists [bounded_from $port] [get_full_name $endpoint]]} {
          set timed 0
        }
      }
      if {$timed} {
        incr bounded
      } else {
        lappend untimed $name
      }
    }
  }
}

puts $channel ""
puts $channel "register clock pins [llength $clock_pins], clocked on their launch edge\
  [expr {[llength $clock_pins] - [dict size $unclocked]}], unclocked [dict size $unclocked]"
puts $channel "endpoints bounded by set_max_delay alone $bounded, reached from scan_en alone $scan_enable,\
  untimed [llength $untimed]"
foreach name [dict keys $unclocked] {
  puts $channel "unclocked $name"
}
foreach name $untimed {
  puts $channel "untimed $name"
}
foreach name $open_outputs {
  puts $channel "open output $name"
}
puts "$label: register clock pins [llength $clock_pins], unclocked [dict size $unclocked];\
  endpoints bounded by set_max_delay alone $bounded, reached from scan_en alone $scan_enable, untimed [llength $untimed]"

# The worst paths, for the record
puts $channel ""
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report

set problems {}
if {[llength $failed]} {
  lappend problems "negative slack in [join $failed {, }]"
}
if {[dict size $unclocked]} {
  lappend problems "[dict size $unclocked] register clock pins unclocked"
}
if {[llength $untimed]} {
  lappend problems "[llength $untimed] endpoints untimed"
}
if {[llength $problems]} {
  finish FAIL "$label: [join $problems {; }] (see $report)"
}
finish PASS "$label: no negative slack between or inside the levels, every register clocked and every\
  endpoint timed (see $report)"
