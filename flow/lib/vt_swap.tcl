# Threshold swaps on the routed database, sourced by the ECO stage once the parasitics are read
# The kit's LVT, SLVT and RVT cells of one name share their footprint and pins, so a swap moves no
# cell and changes no wire: the routed database stays clean and needs no new route.
#   setup (slow corner): the path's combinational cells take SLVT
#   slew  (every corner): the driver of a net with a pin over its limit takes SLVT
#   hold  (fast corner): cells on the path from its launch side on take RVT, the slowest flavour,
#                        one at a time
# Setup and slew go first; hold then takes only what they leave in margin. Clock network cells,
# taps, fillers and, for setup and slew, flops are left alone. Swaps are
# written to vt_swap_log (reports/5_3_vt_swap.txt unless the stage names another), one a line, with the figures before and after.
# Settings (the level's ECO section): eco_vt_setup_margin, eco_vt_hold_margin (ps), eco_vt_rounds.
# The ECO stage reads the RVT cells' Liberty and LEF.

set vt_slow [lindex $stage_corners 0]
set vt_fast [lindex $stage_corners end]
if {![info exists vt_swap_log]} {
  set vt_swap_log $reports/5_3_vt_swap.txt
}
set vt_log [open $vt_swap_log w]
set vt_block [ord::get_db_block]
set vt_db [ord::get_db]
set vt_count [dict create R 0 SL 0]

proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $master_name -> flavour]} {
    return $flavour
  }
  return ""
}

# The twin master of another flavour, or "" where there is none of the same footprint
proc vt_twin {inst flavour} {
  set master [$inst getMaster]
  set name [regsub {_ASAP7_75t_(L|SL|R)$} [$master getName] "_ASAP7_75t_$flavour"]
  set twin [$::vt_db findMaster $name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $name
}

# Cells that may change flavour: standard cells that drive no clock net. Flops only where allowed
# (hold may slow a launching flop; setup and slew leave them).
proc vt_swappable {inst allow_flops} {
  set master [$inst getMaster]
  if {[vt_flavour [$master getName]] eq "" || [$master getType] ne "CORE"} {
    return 0
  }
  if {[regexp {^(TAP|FILL|DECAP|ICG|TIE)} [$master getName]]} {
    return 0
  }
  if {!$allow_flops && [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc vt_apply {inst flavour reason} {
  set from [[$inst getMaster] getName]
  set to [vt_twin $inst $flavour]
  replace_cell $::vt_sta($inst) $to
  puts $::vt_log "$reason [$inst getName] $from -> $to"
  dict incr ::vt_count $flavour
}

proc vt_undo {inst master_name} {
  dict incr ::vt_count [vt_flavour [[$inst getMaster] getName]] -1
  replace_cell $::vt_sta($inst) $master_name
}

# Instances with an output pin on a path, in path order
proc vt_path_insts {path_end} {
  set insts {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    set ::vt_sta($inst) [$pin instance]
    lappend insts $inst
  }
  return $insts
}

proc vt_worst_setup_through {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects $::vt_sta($inst) -filter "direction==output"] {
    foreach end [find_timing_paths -through $pin -path_delay max -scenes $::vt_slow -group_path_count 1] {
      set worst [expr {min($worst, [get_property $end slack])}]
    }
  }
  return $worst
}
proc vt_endpoint_slack {endpoint delay scene} {
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports $endpoint]
  }
  set worst 1e9
  foreach end [find_timing_paths -to $target -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}

# A search frees the path ends of the one before, so each is read out at once, into names. A
# search gives a path for each path group (the top has several clocks and max-delay groups).
proc vt_worst {delay scene} {
  set worst 1e9
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
proc vt_failing {delay scene margin} {
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    lappend failing [list [get_full_name [get_property $end endpoint]] [vt_path_insts $end]]
  }
  return $failing
}

proc vt_report {label} {
  set setup [vt_worst max $::vt_slow]
  set hold [vt_worst min $::vt_fast]
  set line [format "%s: setup %.1f ps at %s, hold %.1f ps at %s, %d slew violations" $label \
    $setup $::vt_slow $hold $::vt_fast [vt_slew_count]]
  puts $::vt_log $line
  puts "VT swap $line"
  flush stdout
}

# Pins over their slew limit at any corner, from the checker's own report
proc vt_slew_pins {} {
  set file $::reports/5_3_vt_slew.txt
  report_check_types -max_slew -violators -no_line_splits > $file
  set pins {}
  set lines 0
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[string match {*(VIOLATED)*} $line]} {
      incr lines
      if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
        lappend pins $pin
      }
    }
  }
  close $channel
  # A report line that the pattern does not read stops the stage rather than passing as no miss.
  if {[llength $pins] != $lines} {
    error "vt_swap: [expr {$lines - [llength $pins]}] of $lines slew report lines not read in $file"
  }
  return [lsort -unique $pins]
}
proc vt_slew_count {} {
  llength [vt_slew_pins]
}
# Pins over their slew limit on the nets that a cell drives
proc vt_slew_count_at {inst} {
  set count 0
  foreach pin [get_pins -of_objects $::vt_sta($inst) -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    # Through a file: with_output_to_variable gave an empty report for -net inside this procedure
    # (net1995 of the tile read 0 pins over that way and 55 through a file), so in top-eco-1 this
    # guard never undid a swap.
    set file $::reports/5_3_vt_slew_net.txt
    report_check_types -max_slew -violators -net $net > $file
    set channel [open $file]
    incr count [regexp -all {\(VIOLATED\)} [read $channel]]
    close $channel
  }
  return $count
}

vt_report "before"
set setup_margin_ps $eco_vt_setup_margin
set hold_margin_ps $eco_vt_hold_margin

# Setup: every combinational cell of a failing path
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set changed 0
  foreach failing [vt_failing max $vt_slow $setup_margin_ps] {
    lassign $failing endpoint insts
    foreach inst $insts {
      if {[vt_swappable $inst 0] && [vt_flavour [[$inst getMaster] getName]] ne "SL" && [vt_twin $inst SL] ne ""} {
        vt_apply $inst SL "setup $endpoint"
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
vt_report "after setup"

# Slew: the driver of each net with a pin over its limit
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set changed 0
  foreach name [vt_slew_pins] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set inst [sta::sta_to_db_inst [$driver instance]]
      set ::vt_sta($inst) [$driver instance]
      if {$inst ne "NULL" && [vt_swappable $inst 0] && [vt_flavour [[$inst getMaster] getName]] ne "SL"
          && [vt_twin $inst SL] ne ""} {
        vt_apply $inst SL "slew $name"
        incr changed
      }
    }
  }
  if {!$changed} {
    break
  }
}
vt_report "after slew"

# Hold: from the launching side on, one cell at a time, each kept only where setup keeps its
# margin and no pin goes over its slew limit
set tried [dict create]
for {set round 0} {$round < $eco_vt_rounds} {incr round} {
  set changed 0
  foreach failing [vt_failing min $vt_fast $hold_margin_ps] {
    lassign $failing endpoint insts
    foreach inst $insts {
      if {[dict exists $tried $inst] || ![vt_swappable $inst 1] || [vt_flavour [[$inst getMaster] getName]] eq "R"
          || [vt_twin $inst R] eq ""} {
        continue
      }
      dict set tried $inst 1
      set master [[$inst getMaster] getName]
      set slew_before [vt_slew_count_at $inst]
      vt_apply $inst R "hold $endpoint"
      if {[vt_worst_setup_through $inst] < $setup_margin_ps} {
        vt_undo $inst $master
        puts $vt_log "  undone: setup through [$inst getName] under the margin"
        continue
      }
      if {[vt_slew_count_at $inst] > $slew_before} {
        vt_undo $inst $master
        puts $vt_log "  undone: a slew violation more"
        continue
      }
      incr changed
      if {[vt_endpoint_slack $endpoint min $vt_fast] >= $hold_margin_ps} {
        break
      }
    }
  }
  if {!$changed} {
    break
  }
}
vt_report "after hold"

puts $vt_log "swaps: [dict get $vt_count R] to RVT, [dict get $vt_count SL] to SLVT"
close $vt_log
