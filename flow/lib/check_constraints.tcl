# Constraint and supply checks on a placed or routed block, one mode a session

source [file join [file dirname [info script]] open.tcl]
# The ECO's threshold swaps leave RVT cells, whose Liberty goes before the database.
foreach lib [kit_liberty R SS] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
# CHECK_SDC replaces the mode's constraints, for the check's bad cases, whose reports are named
# after the file so that the mode's own stay in place.
if {[info exists ::env(CHECK_SDC)]} {
  read_sdc $::env(CHECK_SDC)
  set run [file rootname [file tail $::env(CHECK_SDC)]]
} else {
  read_sdc [set sdc_$mode]
  set run $mode
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set failures {}

# Cells without a timing model
# OpenSTA times through such a cell as through a black box, so its paths would pass unseen.
set block [ord::get_db_block]
set untimed_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE BLOCK} && [llength [get_lib_cells -quiet */[$master getName]]] == 0} {
    dict incr untimed_masters [$master getName]
  }
}
if {[dict size $untimed_masters]} {
  lappend failures "cells without a timing model: $untimed_masters"
}

# Endpoints, clocks and loops
# In shift OpenSTA passes no edge through a clock gate whose test enable is held high, so the
# registers behind the gates are only judged in the functional mode.
set report $reports/check_setup_$run.txt
if {$mode eq "func"} {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks > $report
} else {
  check_setup -verbose -multiple_clock -loops -generated_clocks > $report
}
if {[file size $report] > 0} {
  puts [read [open $report]]
  lappend failures "check_setup in $mode"
}

# Unconstrained endpoints
# Sign-off counts a set_max_delay bound as a constraint, so an endpoint that only bounds reach passes.
source [file join [file dirname [info script]] path_bounds.tcl]

# Any arrival without a bound rules the endpoint out at once. This keeps a bad case with thousands
# of unconstrained endpoints short.
proc carries_bound {endpoint} {
  set vertex [lindex [$endpoint vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      if {![string match "*PathDelay*" [[$paths next] tag]]} {
        $paths finish
        return 0
      }
    }
    $paths finish
  }
  return 1
}

proc bounded_alone {endpoint} {
  if {![carries_bound $endpoint]} {
    return 0
  }
  set starts [get_fanin -to $endpoint -startpoints_only -flat]
  if {[llength $starts] == 0} {
    return 0
  }
  foreach start $starts {
    if {![$start is_top_level_port] || [get_property $start direction] ne "input"} {
      return 0
    }
  }
  foreach start $starts {
    if {![dict exists [bounded_from $start] [get_full_name $endpoint]]} {
      return 0
    }
  }
  return 1
}

if {$mode eq "func"} {
  sta::worst_slack_cmd max
  set bounded_ends [dict create]
  set unconstrained {}
  set bounded {}
  foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
    if {![string match "*unconstrained endpoint*" [lindex $error 0]]} {
      error "unread check_setup line '[lindex $error 0]'"
    }
    foreach name [lrange $error 1 end] {
      set port [get_ports -quiet $name]
      if {[llength $port] == 1} {
        set endpoint [sta::get_port_pin $port]
      } else {
        set endpoint [get_pins -quiet $name]
      }
      if {[llength $endpoint] == 1 && [bounded_alone $endpoint]} {
        lappend bounded $name
      } else {
        lappend unconstrained $name
      }
    }
  }
  set channel [open $reports/unconstrained_$run.txt w]
  foreach name $bounded {
    puts $channel "bounded by set_max_delay alone: $name"
  }
  foreach name $unconstrained {
    puts $channel "unconstrained: $name"
  }
  close $channel
  puts "Endpoints bounded by set_max_delay alone: [llength $bounded]"
  foreach name $bounded {
    puts "  $name"
  }
  if {[llength $unconstrained]} {
    puts "Unconstrained endpoints: [llength $unconstrained]"
    foreach name $unconstrained {
      puts "  $name"
    }
    lappend failures "unconstrained endpoints in $mode: [llength $unconstrained]"
  }
}

# Supply pins
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins unconnected"
}
# The grid is checked on its own shapes, because cells off their rows before legalization touch no rail.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

if {[llength $failures]} {
  error "constraint checks failed: [join $failures {; }]"
}
puts "Constraint checks passed in $mode"
