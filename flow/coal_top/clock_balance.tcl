# Top clock balance, sourced by clock.tcl once the tree builder has built the leaves

# Balance
# The tree builder balances neither the gated branches against the ungated registers of a tap nor
# the tiles' clock pins against the strip. Each group of registers that one leaf driver clocks, and
# each tile (its pin's arrival plus the tile's mean insertion delay from its timing model), is
# measured at the slow corner on estimated wires, and every group earlier than the target by more
# than one pad buffer gets pad buffers ahead of its driver, two rounds, each re-measured. A group
# gets no more pads than the setup slack of the paths its registers launch allows: padded up to
# the target, the grant registers' group lost 130 ps on the slot gates' enables (run top-cts-4).

# The tile's mean insertion delay at SS from the min and max clock_tree_path arcs of its model
proc tile_insertion {} {
  set file [open [string map {@CORNER@ SS} $::macro_liberty]]
  set text [read $file]
  close $file
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    # The brace after cell_rise(scalar) is matched by a dot, so that the pattern keeps braces balanced.
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*.\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $text -> value]} {
      error "clock balance: no $type arc in the tile's SS model"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# Groups: leaf driver pin (an input of the driver, where pads go) -> list of arrivals
proc clock_groups {tile_delay} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set register $cell
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {[get_property $cell ref_name] eq $::tile_master} {
      dict lappend groups [get_full_name $pin] [expr {$arrival + $tile_delay}]
      continue
    }
    set clocks [get_property $pin clocks]
    if {[lsearch [get_full_name $clocks] clk] < 0} {
      continue
    }
    # Walk up the tree: a register behind a clock gate joins the gate's group, the others the
    # group of their leaf buffer.
    set driver_cell [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $pin] \
                                                    -filter "direction == output"] 0]]
    set input [lindex [get_pins -of_objects $driver_cell -filter "direction == input"] 0]
    set cell $driver_cell
    for {set level 0} {$level < 8} {incr level} {
      if {[string match ICG* [get_property $cell ref_name]]} {
        set input [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
        break
      }
      set up [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
      set cell [get_cells -of_objects [lindex [get_pins -of_objects [get_nets -of_objects $up] \
                                               -filter "direction == output"] 0]]
      if {[llength $cell] == 0 || ![regexp {^(BUF|ICG)} [get_property $cell ref_name]]} {
        break
      }
    }
    dict lappend groups [get_full_name $input] $arrival
    dict lappend ::group_outputs [get_full_name $input] {*}[get_pins -of_objects $register -filter "direction == output"]
  }
  return $groups
}

# Worst setup slack of the paths that a group's registers launch
proc launch_slack {input} {
  set worst 1e9
  if {[dict exists $::group_outputs $input]} {
    foreach pin [dict get $::group_outputs $input] {
      set slack [get_property $pin slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# A chain of pads ahead of one input pin, made in the database directly (insert_buffer retimes the
# design at every call, which takes minutes for a few hundred pads)
proc clock_pad {pin pads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_pad_buffer]
  set iterm [sta::sta_to_db_pin $pin]
  # At the pin itself: a tile's clock pin is on its north edge, far from the tile's origin.
  set box [$iterm getBBox]
  set net [$iterm getNet]
  for {set i 0} {$i < $pads} {incr i} {
    set name clk_pad_[incr ::pad_count]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $iterm disconnect
  $iterm connect $net
}

# The target is the median of the registers' arrivals in the first round and stays there, so that
# neither the later registers nor a pad's overshoot pull every group after them, and the tiles'
# flops stand no later than the mean arrival that the port budgets count from (a higher target
# broke hold at the tiles' ingress pins). The tiles aim clock_tile_lead ahead of it. Groups later
# than the target are left to timing repair.
set tile_delay [tile_insertion]
set pad_count 0
for {set round 0} {$round < 2} {incr round} {
  estimate_parasitics -placement
  set ::group_outputs [dict create]
  set groups [clock_groups $tile_delay]
  set means {}
  set all {}
  dict for {input arrivals} $groups {
    lappend means $input [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    lappend all {*}$arrivals
  }
  set all [lsort -real $all]
  if {$round == 0} {
    set target [lindex $all [expr {([llength $all] - 1) / 2}]]
  }
  puts [format "clock balance round %d: registers' arrivals at SS min %.1f, 10%% %.1f, median %.1f, 90%% %.1f, max %.1f ps" \
          $round [lindex $all 0] [lindex $all [expr {int(0.1 * [llength $all])}]] \
          [lindex $all [expr {[llength $all] / 2}]] [lindex $all [expr {int(0.9 * [llength $all])}]] [lindex $all end]]
  set padded 0
  set within 0
  set held 0
  foreach {input mean} $means {
    set group_target [expr {[string match u_tile* $input] ? $target - $clock_tile_lead : $target}]
    set pads [expr {int(floor(($group_target - $mean) / $clock_pad_delay))}]
    if {$pads >= 1 && ![string match u_tile* $input]} {
      set room [expr {int(floor([launch_slack $input] / $clock_pad_delay))}]
      if {$room < $pads} {
        incr held
        set pads [expr {max($room, 0)}]
      }
    }
    if {$pads < 1} {
      incr within
      continue
    }
    clock_pad [get_pins $input] $pads
    incr padded
    if {[string match u_tile* $input] || $pads > 12} {
      puts [format "clock balance round %d: %s at %.1f ps, %d pads" $round $input $mean $pads]
    }
  }
  puts [format "clock balance round %d: %d groups, target %.1f ps, %d padded, %d within one pad, %d held back by their launch slack" \
          $round [llength [dict keys $groups]] $target $padded $within $held]
  if {$padded == 0} {
    break
  }
}
puts "clock balance: $pad_count pad buffers"
estimate_parasitics -placement
