# Top clock trees

# Clock wires are estimated with the platform's clock RC, as the clock skew check estimates them.
# Estimates on M5 carry 38% of that resistance and understate the slew at the gates' clock pins.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clusters of sinks (lists of x, y and pin in DBU), halved across the longer side of their box
# until each holds at most size sinks within span um
proc clock_clusters {sinks size span} {
  set count [llength $sinks]
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count == 1 || ($count <= $size && max($width, $height) <= $span * $::dbu)} {
    return [list $sinks]
  }
  # The first part takes its share of the clusters that the sinks need, so that they come out alike.
  set parts [expr {max(2, ($count + $size - 1) / $size)}]
  set first [expr {$count * ($parts / 2) / $parts}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
  return [concat [clock_clusters [lrange $sorted 0 [expr {$first - 1}]] $size $span] \
            [clock_clusters [lrange $sorted $first end] $size $span]]
}

# Longer side of the box around a list of sinks (DBU)
proc cluster_extent {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
}

# One buffer of ours at the centre of a cluster (or at location) on the net that drove it, returned
# as a sink
proc clock_driver {net cluster name {location {}}} {
  set block [ord::get_db_block]
  set x 0
  set y 0
  foreach sink $cluster {
    incr x [lindex $sink 0]
    incr y [lindex $sink 1]
  }
  set x [expr {$x / [llength $cluster]}]
  set y [expr {$y / [llength $cluster]}]
  if {[llength $location] == 2} {
    lassign $location x y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_leaf_buffer] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach sink $cluster {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $output
  }
  return [list $x $y [$buffer findITerm A]]
}

# Clock gates
# A gate drives leaf buffers of our own, each at the centre of at most clock_gate_leaf_size
# registers within clock_gate_leaf_span, because the tree builder's own trees under a gate of 68
# registers are four levels deep. Leaves wider apart than clock_gate_span, or more than
# clock_gate_fanout of them, get levels of branch buffers until the gate drives one such cluster.
# The gate then moves to the middle of what it drives, since the placer puts it by its enable, and
# takes clock_gate_cell. The gates are placed before the trunks, so that each one hangs on the tap
# of the slot where it ends up.
proc gate_leaves {inst} {
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $sinks] > $::clock_gate_own_max} {
    return 0
  }
  set drivers {}
  foreach cluster [clock_clusters $sinks $::clock_gate_leaf_size $::clock_gate_leaf_span] {
    lappend drivers [clock_driver $net $cluster clk_gate_leaf_[incr ::gate_leaf_count]]
  }
  while {1} {
    set clusters [clock_clusters $drivers $::clock_gate_fanout $::clock_gate_span]
    if {[llength $clusters] <= 1 || [llength $clusters] >= [llength $drivers]} {
      break
    }
    set drivers {}
    foreach cluster $clusters {
      lappend drivers [clock_driver $net $cluster clk_gate_branch_[incr ::gate_branch_count]]
    }
  }
  # Branches still wider apart than clock_gate_reach are paired under buffers of their own, level by
  # level, because the slot gates of input buffers 3 and 4 spread their branches over 105 to 125 um
  # (up to 110 ps of slew at SS, top-cts-6).
  while {[llength $drivers] > 1 && [cluster_extent $drivers] > $::clock_gate_reach * $::dbu} {
    set paired {}
    foreach cluster [clock_clusters $drivers 2 $::clock_gate_reach] {
      if {[llength $cluster] == 1} {
        lappend paired [lindex $cluster 0]
      } else {
        lappend paired [clock_driver $net $cluster clk_gate_branch_[incr ::gate_branch_count]]
      }
    }
    if {[llength $paired] >= [llength $drivers]} {
      break
    }
    set drivers $paired
  }
  # Branches that no pairing brings within reach each get a buffer halfway to the middle of them
  # all, so that every wire from the gate's middle is cut in two. Pairing alone leaves two branches
  # of a slot gate 92 to 103 um apart (up to 86.7 ps of slew at SS, top-cts-6).
  while {[llength $drivers] > 1 && [cluster_extent $drivers] > $::clock_gate_reach * $::dbu} {
    set x [expr {[tcl::mathop::+ {*}[lmap driver $drivers {lindex $driver 0}]] / [llength $drivers]}]
    set y [expr {[tcl::mathop::+ {*}[lmap driver $drivers {lindex $driver 1}]] / [llength $drivers]}]
    set halved {}
    foreach driver $drivers {
      set middle [list [expr {([lindex $driver 0] + $x) / 2}] [expr {([lindex $driver 1] + $y) / 2}]]
      lappend halved [clock_driver $net [list $driver] clk_gate_branch_[incr ::gate_branch_count] $middle]
    }
    set drivers $halved
  }
  if {[[$inst getMaster] getName] ne $::clock_gate_cell} {
    $inst swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
  }
  set xs [lmap driver $drivers {lindex $driver 0}]
  set ys [lmap driver $drivers {lindex $driver 1}]
  $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  return 1
}

set gate_leaf_count 0
set gate_branch_count 0
set large_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![gate_leaves $inst]} {
    lappend large_gates $inst
  }
}
puts "clock gates: $gate_leaf_count leaf and $gate_branch_count branch buffers of our own, [llength $large_gates] gates left to the tree builder"

# Sinks of clk: the tiles' clock pins and the strip's registers and clock gates
set tile_pins {}
set strip_pins {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set inst [get_cells -of_objects $pin]
  if {[get_property $inst ref_name] eq $tile_master} {
    lappend tile_pins $pin
  } else {
    lappend strip_pins $pin
  }
}
if {[llength $tile_pins] != 8} {
  error "clock trunk: [llength $tile_pins] tile clock pins on clk, 8 expected"
}

# Centre of a pin's instance in um, x and y
proc pin_centre {pin} {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# One buffer that takes over the given loads of a net, at x y um; returns the new net's name
proc trunk_buffer {net loads cell name x y} {
  # insert_buffer appends a number to the names that it is given.
  set made [insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
              -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $made]]
  if {$inst eq "NULL"} {
    error "clock trunk: insert_buffer made no $name"
  }
  $inst setPlacementStatus PLACED
  dict set ::trunk_places [$inst getName] [list [$inst getLocation]]
  return [[[$inst findITerm Y] getNet] getName]
}

# Slot of a load: the tile slot under it
proc trunk_slot {pin} {
  set slot [expr {int(floor(([lindex [pin_centre $pin] 0] - $::tile_first_x + ($::tile_pitch - 86.4) / 2.0) / $::tile_pitch))}]
  return [expr {max(0, min(7, $slot))}]
}

# Repeaters at most clock_trunk_span apart on a straight trunk wire from x0 y0 to x1 y1; returns
# the net that reaches the loads
proc trunk_run {net loads name x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set repeaters [expr {int(ceil($length / $::clock_trunk_span - 1e-6)) - 1}]
  for {set i 1} {$i <= $repeaters} {incr i} {
    set fraction [expr {double($i) / ($repeaters + 1)}]
    set net [trunk_buffer $net $loads $::clock_trunk_buffer ${name}_repeater$i \
               [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $net
}

# H-tree over slots first..last of a net's loads (a list of slot, pin pairs): one buffer at the
# centre of the slots, then two halves; at a single slot the buffer is the tap. Returns the tap nets.
# The branches of one level are alike, repeaters included, so that the tree builder's wire repair
# finds no long trunk wire to buffer on one side only.
proc trunk_split {net loads first last y prefix parent_x} {
  set subset {}
  foreach {slot pin} $loads {
    if {$slot >= $first && $slot <= $last} {
      lappend subset $slot $pin
    }
  }
  if {[llength $subset] == 0} {
    return {}
  }
  set pins {}
  foreach {slot pin} $subset {
    lappend pins $pin
  }
  set x [expr {$::tile_first_x + 43.2 + $::tile_pitch * ($first + $last) / 2.0}]
  set name ${prefix}_${first}_${last}
  set net [trunk_run $net $pins $name $parent_x $y $x $y]
  set new_net [trunk_buffer $net $pins $::clock_trunk_buffer $name $x $y]
  if {$first == $last} {
    return [list $new_net]
  }
  set middle [expr {($first + $last) / 2}]
  return [concat [trunk_split $new_net $subset $first $middle $y $prefix $x] \
            [trunk_split $new_net $subset [expr {$middle + 1}] $last $y $prefix $x]]
}

set trunk_places [dict create]
set centre_x [expr {$tile_first_x + 43.2 + $tile_pitch * 3.5}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Tile trunk
# clk enters at the centre of the north edge. The tile trunk is an H-tree along the tiles' north
# edges whose last level drives each tile's clock pin, reached by a riser from the root.
set tile_loads {}
foreach pin $tile_pins {
  lappend tile_loads [trunk_slot $pin] $pin
}
set tile_taps [trunk_split clk $tile_loads 0 7 $clock_tile_trunk_y clk_tile $centre_x]
set tile_top {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input" && [string match clk_tile* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend tile_top $pin
  }
}
trunk_run clk $tile_top clk_tile_riser $centre_x [expr {$die_top - 2.0}] $centre_x $clock_tile_trunk_y

# Strip trunk
# A delay chain at the north centre, for part of the tile's own insertion delay, then the same
# H-tree along the middle of the strip with one tap for each 90 um slot
set strip_loads {}
foreach pin $strip_pins {
  lappend strip_loads [trunk_slot $pin] $pin
}
set chain_net clk
for {set i 0} {$i < $clock_strip_chain} {incr i} {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $chain_net]] {
    if {[get_property $pin direction] eq "input" && [lsearch -exact $tile_pins $pin] < 0
        && ![string match clk_tile* [get_full_name [get_cells -of_objects $pin]]]} {
      lappend loads $pin
    }
  }
  set chain_net [trunk_buffer $chain_net $loads $clock_trunk_buffer clk_strip_chain_$i \
                   $centre_x [expr {$die_top - 4.0 - 2.0 * $i}]]
}
set strip_taps [trunk_split $chain_net $strip_loads 0 7 $clock_strip_trunk_y clk_strip $centre_x]

# Root at the pin, driving both trunks
set root_loads {}
foreach pin [get_pins -of_objects [get_nets clk]] {
  if {[get_property $pin direction] eq "input"} {
    lappend root_loads $pin
  }
}
trunk_buffer clk $root_loads $clock_trunk_buffer clk_root $centre_x [expr {$die_top - 2.0}]
puts "clock trunk: [llength $tile_taps] tile taps, [llength $strip_taps] strip taps, $clock_strip_chain chain buffers"

# Leaves: the strip taps, reg_clk and any large gates' outputs by the tree builder
# The tree builder splits -clk_nets at spaces and looks each name up as it stands in the database,
# escapes included, so the names are joined as a plain string, not as a Tcl list.
set leaf_nets "[join $strip_taps { }] reg_clk"
foreach inst $large_gates {
  append leaf_nets " [[[$inst findITerm GCLK] getNet] getName]"
}
clock_tree_synthesis -clk_nets $leaf_nets -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# Trunk back in place
# The tree builder moves the strip's taps towards their sinks, up to 44 um off the trunk, where the
# last trunk level sees 80 to 124 ps of slew at their inputs.
dict for {name place} $trunk_places {
  [$block findInst $name] setLocation {*}[lindex $place 0]
}

# Tap nets that reach further than clock_trunk_span (um) from their tap, once the builder has
# placed its roots and the taps stand on the trunk again, get a repeater halfway between the tap
# and the middle of their loads.
set tap_repeaters 0
foreach tap_net $strip_taps {
  set loads {}
  set driver {}
  foreach pin [get_pins -of_objects [get_nets $tap_net]] {
    if {[get_property $pin direction] eq "input"} {
      lappend loads $pin
    } elseif {[get_property $pin direction] eq "output"} {
      set driver $pin
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    error "clock trunk: tap net $tap_net has no driver or no loads"
  }
  lassign [pin_centre $driver] driver_x driver_y
  set reach 0.0
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $loads {
    lassign [pin_centre $pin] x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {$reach > $clock_trunk_span} {
    set middle_x [expr {($driver_x + $sum_x / [llength $loads]) / 2.0}]
    set middle_y [expr {($driver_y + $sum_y / [llength $loads]) / 2.0}]
    trunk_buffer $tap_net $loads $clock_trunk_buffer ${tap_net}_reach $middle_x $middle_y
    incr tap_repeaters
    puts [format "clock trunk: tap net %s reaches %.1f um, repeater at (%.1f, %.1f)" $tap_net $reach $middle_x $middle_y]
  }
}
puts "clock trunk: $tap_repeaters tap repeaters"
set_propagated_clock [all_clocks]

# Balance: the register groups and the tiles, in a file of its own
source $flow_dir/clock_balance.tcl

# Scan reorder: the own chains regrouped by clock group, so that shift neighbours share a branch
source $flow_dir/scan_reorder.tcl
scan_reorder $scan_chain_first $scan_chains
