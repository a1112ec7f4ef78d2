# Clock tree insertion delay, skew and slew of a level's database at the SS, TT and FF corners
# Run in openroad from the repository root with BLOCK_SETUP (the level's setup.tcl), DESIGN (.odb with a
# clock tree), REPORT (the text report to write), SKEW_LIMIT in ps (50 if not given) and CLOCK_NAME
# (the clock whose registers count, clk if not given).

set slew_limit 60.0
set script [file normalize [info script]]

proc finish {verdict message} {
  puts "$verdict clock_skew $message"
  exit [expr {$verdict ne "PASS"}]
}

foreach variable {BLOCK_SETUP DESIGN REPORT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    finish FAIL "no $variable given"
  }
}
foreach variable {BLOCK_SETUP DESIGN} {
  if {![file readable $::env($variable)]} {
    finish FAIL "$::env($variable) cannot be read"
  }
}
set design $::env(DESIGN)
set report $::env(REPORT)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 50.0}]
if {![string is double -strict $skew_limit]} {
  finish FAIL "skew limit $skew_limit is not a number"
}

# One corner
# With CLOCK_CORNER set, this script measures that corner alone and prints one figures line for
# the session that started it.
if {[info exists ::env(CLOCK_CORNER)]} {
  set stage_corners [list $::env(CLOCK_CORNER)]
  if {![info exists ::env(BUILD_DIR)]} {
    set ::env(BUILD_DIR) [file dirname $report]
  }
  source [file join [file dirname $script] .. flow lib open.tcl]
  set_thread_count 4
  read_db $design
  read_sdc $sdc_func
  source $platform_dir/setRC.tcl
  set block [ord::get_db_block]

  # Parasitics: extracted once the clock nets are routed, estimated before
  set source_nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend source_nets [$bterm getNet]
      }
    }
  }
  set routed 0
  foreach net $source_nets {
    if {[$net getWire] ne "NULL"} {
      set routed 1
    }
  }
  if {$routed} {
    set spef [file rootname $report]_$::env(CLOCK_CORNER).spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    file delete [$block getName].totCap
    write_spef $spef
    read_spef $spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]

  # Insertion delay at every register clock pin, midway between the early and late arrival so that
  # the OCV derates of the SDC cancel
  # Registers of the core clock only (CLOCK_NAME, clk if not given): a top's register-port clock
  # is another domain, and a hardened block's clock pin stands for a tree of its own.
  set clock_name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
  set delays {}
  set unclocked 0
  foreach pin [all_registers -clock_pins] {
    if {[info exists tile_master] && [get_property [get_cells -of_objects $pin] ref_name] eq $tile_master} {
      continue
    }
    set names {}
    foreach clock [get_property $pin clocks] {
      lappend names [get_full_name $clock]
    }
    if {[llength $names] > 0 && [lsearch -exact $names $clock_name] < 0} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      if {[incr unclocked] <= 5} {
        puts "no clock arrival at [get_full_name $pin]"
      }
      continue
    }
    lappend delays [expr {($early + $late) / 2.0}]
  }

  # Clock network: buffers, clock gates and register clock pins
  set buffers 0
  set worst_slew 0.0
  set worst_pin ""
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    incr pins
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|CKINV|INV)} $cell] && [get_property $pin direction] eq "input"} {
      incr buffers
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }

  # A tree has buffers, and its source nets drive nothing but buffers.
  set direct 0
  foreach net $source_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|CKINV|INV)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
  }

  if {[llength $delays] == 0} {
    puts "figures $::env(CLOCK_CORNER) 0"
    exit 1
  }
  set minimum [tcl::mathfunc::min {*}$delays]
  set maximum [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  puts [format "figures %s %d %d %d %d %d %.1f %.1f %.1f %.1f %s %s" $::env(CLOCK_CORNER) [llength $delays] \
    $unclocked $pins $buffers $direct $minimum $mean $maximum $worst_slew $worst_pin \
    [expr {$routed ? "extracted" : "estimated"}]]
  exit 0
}

# Corners
# Each corner runs in a session of its own, so that exactly one corner's Liberty is loaded.
set lines {}
set failures {}
set parasitics unknown
file mkdir [file dirname $report]
foreach corner {SS TT FF} {
  set ::env(CLOCK_CORNER) $corner
  set log [file rootname $report]_$corner.log
  set status [catch {exec timeout 1800 openroad -no_init -exit $script > $log 2>@1}]
  unset ::env(CLOCK_CORNER)
  set figures ""
  set file [open $log]
  foreach line [split [read $file] \n] {
    if {[string match "figures $corner *" $line]} {
      set figures [lrange $line 2 end]
    }
  }
  close $file
  if {$status != 0 || [llength $figures] != 11} {
    lappend failures "the $corner session failed (see $log)"
    continue
  }
  lassign $figures registers unclocked pins buffers direct minimum mean maximum slew slew_pin parasitics
  set skew [expr {$maximum - $minimum}]
  lappend lines [format "%-6s %9d %10d %8.1f %8.1f %8.1f %8.1f %8.1f  %s" $corner $registers $buffers \
    $minimum $mean $maximum $skew $slew $slew_pin]
  if {$buffers == 0 || $direct > 0} {
    lappend failures "no clock tree at $corner ($buffers buffers and inverters, $direct other pins on the clock source nets)"
  }
  if {$unclocked > 0} {
    lappend failures "$unclocked register clock pins without a clock arrival at $corner"
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps at %s over %.1f ps" $skew $corner $skew_limit]
  }
  if {$corner eq "TT" && $slew > $slew_limit} {
    lappend failures [format "slew %.1f ps at %s over %.1f ps (%s)" $slew $corner $slew_limit $slew_pin]
  }
}

# Report
set file [open $report w]
puts $file "Clock tree of $design, mode func, $parasitics parasitics"
puts $file "Insertion delay at the register clock pins, midway between early and late arrival (ps)."
puts $file "Slew is the worst at any pin of the clock network (ps)."
puts $file ""
puts $file [format "%-6s %9s %10s %8s %8s %8s %8s %8s  %s" corner registers "tree cells" "min" "mean" "max" skew \
  slew "worst slew pin"]
foreach line $lines {
  puts $file $line
}
puts $file ""
puts $file [format "Limits: skew %.1f ps at every corner, slew %.1f ps at TT." $skew_limit $slew_limit]
foreach failure $failures {
  puts $file "FAIL $failure"
}
close $file
foreach line $lines {
  puts $line
}

if {[llength $failures] > 0} {
  finish FAIL "$design: [join $failures {; }]"
}
finish PASS "$design: skew and slew within limits at SS, TT and FF (report $report)"
