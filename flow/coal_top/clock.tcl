# Top clock trees
#
# clk enters at the centre of the north edge and feeds two designed trunks:
#   - the tile trunk, an H-tree of four buffer levels along the tiles' north edges, whose last level
#     drives each tile's clock pin directly, and
#   - the strip trunk, a delay chain and then the same four levels along the middle of the switch
#     strip, whose last level is one tap for each 90 um tile slot.
# The tree builder then builds only the leaves of the strip taps, of reg_clk and of the clock gates
# with more than clock_gate_own_max registers; every other gate drives one level of leaf buffers of
# our own. The tiles' flops sit behind the tile's own tree (the tile's clock_tree_path arcs), so the
# strip's chain delays the strip's registers by about that much, and clock_balance.tcl then pads
# each group of registers, and each tile's pin, up to the median arrival at SS. Last, the top's own
# scan chains are regrouped by clock group (scan_reorder.tcl).

# Clock wires are estimated on M5, whose resistance is well below the platform's average.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# x of a pin's instance in um
proc trunk_pin_x {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set box [[$iterm getInst] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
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
  return [[[$inst findITerm Y] getNet] getName]
}

# Slot of a load: the tile slot under it
proc trunk_slot {pin} {
  set slot [expr {int(floor(([trunk_pin_x $pin] - $::tile_first_x + ($::tile_pitch - 86.4) / 2.0) / $::tile_pitch))}]
  return [expr {max(0, min(7, $slot))}]
}

# H-tree over slots first..last of a net's loads (a list of slot, pin pairs): one buffer at the
# centre of the slots, then two halves; at a single slot the buffer is the tap. Returns the tap nets.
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
  # A span of four slots (180 um from its parent) gets a repeater half way, on both halves alike,
  # so that the tree builder's wire repair finds no long trunk wire to buffer on one side only.
  if {$last - $first == 3} {
    set repeater_x [expr {($x + $parent_x) / 2.0}]
    set net [trunk_buffer $net $pins $::clock_trunk_buffer ${name}_repeater $repeater_x $y]
  }
  set new_net [trunk_buffer $net $pins $::clock_trunk_buffer $name $x $y]
  if {$first == $last} {
    return [list $new_net]
  }
  set middle [expr {($first + $last) / 2}]
  return [concat [trunk_split $new_net $subset $first $middle $y $prefix $x] \
            [trunk_split $new_net $subset [expr {$middle + 1}] $last $y $prefix $x]]
}

set centre_x [expr {$tile_first_x + 43.2 + $tile_pitch * 3.5}]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Tile trunk, just north of the tiles' clock pins
set tile_loads {}
foreach pin $tile_pins {
  lappend tile_loads [trunk_slot $pin] $pin
}
set tile_taps [trunk_split clk $tile_loads 0 7 $clock_tile_trunk_y clk_tile $centre_x]

# Strip trunk: a delay chain at the north centre, then the H-tree along the middle of the strip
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

# Clock gates
# A gate's registers get one level of leaf buffers of our own, so that the gate's clock pin stands
# only one gate and one buffer ahead of its registers: the gates' enables come from the centre on
# paths that take most of the period, and the tree builder's own trees under a gate of 68 registers
# were four levels deep (about 185 ps at SS). The registers are split by x into groups of at most
# clock_gate_leaf_size, each with a buffer at its centre, and the gate moves to the middle of its
# leaf buffers: the placer had put the gates by their enables, up to 129 um from their leaves, and
# their long outputs made the leaves late on a fresh global route (top-route-2, run top-cts-4).
# Gates with more registers than clock_gate_own_max (the port FIFOs' entries) keep trees from the
# tree builder.
proc gate_leaves {inst} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_gate_leaf_buffer]
  set net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set count [llength $sinks]
  if {$count > $::clock_gate_own_max} {
    return 0
  }
  set groups [expr {($count + $::clock_gate_leaf_size - 1) / $::clock_gate_leaf_size}]
  set leaf_x {}
  set leaf_y {}
  set sinks [lsort -integer -index 0 $sinks]
  for {set g 0} {$g < $groups} {incr g} {
    set first [expr {$g * $count / $groups}]
    set last [expr {($g + 1) * $count / $groups - 1}]
    set chunk [lrange $sinks $first $last]
    set x 0
    set y 0
    foreach sink $chunk {
      incr x [lindex $sink 0]
      incr y [lindex $sink 1]
    }
    set name clk_gate_leaf_[incr ::gate_leaf_count]
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / [llength $chunk]}] [expr {$y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach sink $chunk {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    lappend leaf_x [expr {$x / [llength $chunk]}]
    lappend leaf_y [expr {$y / [llength $chunk]}]
  }
  $inst setLocation [expr {round([::tcl::mathop::+ {*}$leaf_x] / double([llength $leaf_x]))}] \
    [expr {round([::tcl::mathop::+ {*}$leaf_y] / double([llength $leaf_y]))}]
  return 1
}

set gate_leaf_count 0
set large_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![gate_leaves $inst]} {
    lappend large_gates $inst
  }
}
puts "clock gates: $gate_leaf_count leaf buffers of our own, [llength $large_gates] gates left to the tree builder"

# Leaves: the strip taps, reg_clk and the large gates' outputs by the tree builder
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
set_propagated_clock [all_clocks]

# Balance: the register groups and the tiles, in a file of its own
source $block_dir/clock_balance.tcl

# Scan reorder: the own chains regrouped by clock group, so that shift neighbours share a branch
source $flow_dir/scan_reorder.tcl
scan_reorder $scan_chain_first $scan_chains
