# Scan reorder after the clock tree, sourced by a block's clock.tcl
# Each chain keeps its flops, its first and its last flop; the flops between are regrouped so that
# the flops of one clock group (one clock gate, or one leaf buffer for ungated flops) follow each
# other, groups in the order in which the chain first meets them and flops in their old order
# within a group. Shift paths between neighbours then share their clock branch, and only the links
# between groups need hold repair. A flop's scan input is joined to its new predecessor's QN net;
# buffers that served only the old links are removed.

proc reorder_scan_input {net} {
  # The scan input reached from a net, through buffers that serve the chain alone
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set found [reorder_scan_input [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# The clock group of a flop: its clock gate if it has one above it, else its leaf driver
proc reorder_clock_group {inst} {
  set net [[$inst findITerm CLK] getNet]
  set leaf ""
  for {set level 0} {$level < 12} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {$leaf eq ""} {
      set leaf [$driver getName]
    }
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $leaf
}

proc scan_reorder {first_bit chains} {
  set block [ord::get_db_block]
  set links 0
  set before 0
  set after 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {$first_bit + $chain}]
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set flops {}
    while {1} {
      set si [reorder_scan_input $net]
      if {$si eq ""} {
        break
      }
      set inst [$si getInst]
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
      if {[llength $flops] > 5000} {
        error "scan reorder: chain $bit does not end"
      }
    }
    if {[llength $flops] < 3} {
      error "scan reorder: chain $bit traced to [llength $flops] flops"
    }
    # Groups in order of first appearance, the first and last flop kept in place
    set middle [lrange $flops 1 end-1]
    set order {}
    set members [dict create]
    set previous_group ""
    foreach inst $middle {
      set group [reorder_clock_group $inst]
      if {$group ne $previous_group} {
        incr before
        set previous_group $group
      }
      if {![dict exists $members $group]} {
        lappend order $group
      }
      dict lappend members $group $inst
    }
    set new [list [lindex $flops 0]]
    foreach group $order {
      lappend new {*}[dict get $members $group]
    }
    lappend new [lindex $flops end]
    incr after [llength $order]
    # Rewire every scan input from the second flop on
    for {set k 1} {$k < [llength $new]} {incr k} {
      set inst [lindex $new $k]
      set si [$inst findITerm SI]
      set want [[[lindex $new [expr {$k - 1}]] findITerm QN] getNet]
      set old [$si getNet]
      if {$old eq $want} {
        continue
      }
      $si disconnect
      $si connect $want
      incr links
    }
  }
  # Buffers left driving nothing
  set removed 1
  set dropped 0
  while {$removed} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set out [[$inst findITerm Y] getNet]
      if {$out eq "NULL"} {
        continue
      }
      if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0 && [$out getSigType] ne "CLOCK"} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr dropped
        set removed 1
      }
    }
  }
  puts "scan reorder: $chains chains, clock-group changes along the chains $before before and $after after, $links links moved, $dropped buffers removed"
}
