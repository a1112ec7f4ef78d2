# Timing-model procs shared by the tile and top views

# Constraints without driving cells
# write_timing_model counts a port's driving cell into every arc, so the views read the level's SDC
# with its set_driving_cell lines removed.
proc write_view_sdc {sdc_file view_sdc} {
  set source [open $sdc_file]
  set text [read $source]
  close $source
  set sink [open $view_sdc w]
  foreach line [split $text \n] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
      puts $sink $line
    }
  }
  close $sink
}

# Source ports by clock name
proc clock_ports {} {
  set ports [dict create]
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      dict lappend ports [get_name $clock] [get_full_name $pin]
    }
  }
  return $ports
}

# Derated setup and hold margins
# write_timing_model sets the derates aside, and the level above derates the model's delay arcs but
# not its setup and hold values. The input checks are therefore measured again with the derates on
# and without uncertainty, which the level above adds itself. A path end's margin is the one that
# write_timing_model takes, and each input, clock port, check and edge keeps the largest.
#
# We search from all inputs at once because a search from one input visits every endpoint. An
# endpoint that returns its full path count may hide further inputs, so the fan-in inputs it did not
# return are searched again together, and one by one when that search hides them all again. Inputs
# that the first search did not return at all are also searched one by one.
proc measure_derated_checks {} {
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  set clocks [clock_ports]
  set outputs [dict create]
  foreach port [all_outputs] {
    dict set outputs [get_full_name $port] 1
  }
  set inputs [dict create]
  foreach port [all_inputs -no_clocks] {
    dict set inputs [get_full_name $port] $port
  }

  set endpoint_paths 32
  set margins [dict create]
  set searches 0
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach edge {rise fall} {
      set queue [list $inputs]
      for {set index 0} {$index < [llength $queue]} {incr index} {
        set from [lindex $queue $index]
        set ends [find_timing_paths -path_delay $side -${edge}_from [dict values $from] \
                    -group_path_count 1000000 -endpoint_path_count $endpoint_paths]
        incr searches
        if {[llength $ends] >= 1000000} {
          error "$side $edge check search from the inputs may have reached its group path count"
        }

        set returned [dict create]
        set found [dict create]
        foreach end $ends {
          set endpoint [[$end vertex] pin]
          set path [$end path]
          set start [$path start_path]
          set port [get_full_name [$start pin]]
          dict set returned $port 1
          dict lappend found $endpoint $port
          set target [$end target_clk]
          if {[$end is_output_delay] || [$end is_unconstrained] || $target eq "NULL"
              || ![dict exists $clocks [get_name $target]] || [dict exists $outputs [get_full_name $endpoint]]} {
            continue
          }
          set data [expr {[$path arrival] - [$start arrival]}]
          set clock [$end target_clk_delay]
          set margin [expr {($side eq "max" ? $data - $clock : $clock - $data) + [$end margin]}]
          foreach related [dict get $clocks [get_name $target]] {
            set key [list $port $related $check $edge]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }

        set hidden [dict create]
        dict for {endpoint ports} $found {
          if {[llength $ports] < $endpoint_paths} {
            continue
          }
          foreach pin [get_fanin -to $endpoint -startpoints_only -flat] {
            set name [get_full_name $pin]
            if {[dict exists $from $name] && $name ni $ports} {
              dict set hidden $name [dict get $from $name]
            }
          }
        }
        if {[dict size $hidden] == [dict size $from]} {
          dict for {name port} $hidden {
            lappend queue [dict create $name $port]
          }
        } elseif {[dict size $hidden] > 0} {
          lappend queue $hidden
        }
        if {$index == 0} {
          dict for {name port} $inputs {
            if {![dict exists $returned $name] && ![dict exists $hidden $name]} {
              lappend queue [dict create $name $port]
            }
          }
        }
      }
    }
  }
  puts "derated checks: [dict size $margins] margins from $searches searches"
  return $margins
}

# Early arrivals at the outputs
# The model gives each output a single arc from a clock or an input, the late arrival with the
# largest pin capacitances and slews, and the level above times hold on it too. The early arrival
# is measured as the model measures the late one, without derates or output loads. A clock port's
# arrivals start at that clock's registers, any other related pin's at the port itself.
proc measure_early_arrivals {model_file} {
  set source [open $model_file]
  set text [read $source]
  close $source
  set related_pins [lsort -unique [lmap {match pin} [regexp -all -inline {related_pin : "([^"]+)"} $text] {set pin}]]

  set_timing_derate -early -cell_delay 1.0
  set_timing_derate -early -net_delay 1.0
  set_timing_derate -late -cell_delay 1.0
  set_timing_derate -late -net_delay 1.0
  set_load 0 [all_outputs]

  set launch [dict create]
  dict for {clock ports} [clock_ports] {
    foreach port $ports {
      dict set launch $port [all_registers -clock_pins -clock $clock]
    }
  }
  set arrivals [dict create]
  foreach related $related_pins {
    set from_port [expr {![dict exists $launch $related]}]
    if {$from_port} {
      set from [get_ports $related]
    } else {
      set from [dict get $launch $related]
    }
    foreach side {min max} {
      foreach edge {rise fall} {
        foreach end [find_timing_paths -path_delay $side -from $from -${edge}_to [all_outputs] \
                       -group_path_count 100000 -endpoint_path_count 1] {
          set path [$end path]
          set arrival [$path arrival]
          if {$from_port} {
            set arrival [expr {$arrival - [[$path start_path] arrival]}]
          }
          set key [list [get_full_name [[$end vertex] pin]] $related $side $edge]
          if {[dict exists $arrivals $key]} {
            set arrival [expr {$side eq "min" ? min($arrival, [dict get $arrivals $key]) : max($arrival, [dict get $arrivals $key])}]
          }
          dict set arrivals $key $arrival
        }
      }
    }
  }
  return $arrivals
}

# Liberty rewrite
# Every clock-to-output and input-to-output arc gets an early twin, so the level above takes the
# earlier arc for hold and the later one for setup. OpenSTA ignores min_delay_flag and keeps only the
# first of two timing groups with the same pins, type and conditions, so the twin carries an sdf_cond
# of its own, which names no SDF condition and leaves the arc always active. Checks rise to their
# derated margins. Returns the number of twins, of raised check values and the largest rise (ps).
proc scale_values {line offset floor} {
  regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail
  set values {}
  foreach value [split $numbers ,] {
    lappend values [format %.5f [expr {max([string trim $value] + $offset, $floor)}]]
  }
  return $head[join $values ,]$tail
}

proc rewrite_timing_model {model_file margins arrivals} {
  set source [open $model_file]
  set lines [split [string trimright [read $source] \n] \n]
  close $source
  set rewritten {}
  set twins 0
  set raised 0
  set most_raised 0.0
  set pin ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {![regexp {^\s*timing\(\) \{} $line]} {
      lappend rewritten $line
      continue
    }
    set group [list $line]
    set depth 1
    while {$depth > 0} {
      set line [lindex $lines [incr index]]
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      lappend group $line
    }
    set related ""
    regexp {related_pin : "([^"]+)"} [join $group] -> related
    regexp {timing_type : (\w+)} [join $group] -> type

    if {$type in {setup_rising hold_rising}} {
      set check [expr {$type eq "setup_rising" ? "setup" : "hold"}]
      foreach line $group {
        if {[regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
          set key [list $pin $related $check $edge]
          if {![dict exists $margins $key]} {
            error "no derated $check margin for $pin ($edge) against $related"
          }
          set margin [expr {[dict get $margins $key] * 1e12}]
        } elseif {[regexp {values\("([^"]*)"} $line -> value]} {
          if {$margin > $value} {
            incr raised
            set most_raised [expr {max($most_raised, $margin - $value)}]
          }
          set line [scale_values $line 0.0 $margin]
        }
        lappend rewritten $line
      }
    } elseif {$type in {rising_edge combinational}} {
      lappend rewritten {*}$group
      foreach line $group {
        if {[regexp {^(\s*)timing_type} $line -> indent]} {
          lappend rewritten $line "${indent}min_delay_flag : true;" "${indent}sdf_cond : \"early\";"
          continue
        }
        if {[regexp {^\s*(cell|rise_transition|fall_transition)_?(rise|fall)?\(} $line -> table edge]} {
          set offset 0.0
          if {$table eq "cell"} {
            foreach side {min max} {
              if {![dict exists $arrivals [list $pin $related $side $edge]]} {
                error "no $side $edge arrival at $pin from $related"
              }
            }
            # The twin stands 1 ps under the measured early arrival because the level above drives
            # the clock pin as a lumped load. On tile-eco-2 the tile's view still read up to 0.56 ps
            # of hold better than flat timing.
            set offset [expr {1e12 * min([dict get $arrivals [list $pin $related min $edge]] \
                                         - [dict get $arrivals [list $pin $related max $edge]], 0.0) - 1.0}]
          }
        } elseif {[regexp {values\(} $line]} {
          set line [scale_values $line $offset -1e9]
        }
        lappend rewritten $line
      }
      incr twins
    } elseif {$type in {min_clock_tree_path max_clock_tree_path}} {
      lappend rewritten {*}$group
    } else {
      error "no rewrite for $type arcs ($pin from $related)"
    }
  }
  set sink [open $model_file w]
  puts $sink [join $rewritten \n]
  close $sink
  return [list $twins $raised $most_raised]
}
