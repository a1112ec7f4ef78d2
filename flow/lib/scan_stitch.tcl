# Scan stitching in placement order, after global placement

source [file join [file dirname [info script]] open.tcl]
read_db $build/3_1_global_place.odb
set block [ord::get_db_block]

# Clock domain of a flop: its clock net is traced back through clock gates to a port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm CLK] getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_domains $port]} {
      error "scan flop [$inst getName] is clocked from '$port', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
  }
}

# Chain order
# Each domain's flops are cut by x into one slab a chain, west to east, so that the chains lie
# under their scan pins in the same order. Each chain runs south down the west half of its slab and
# back north up the east half, so it starts and ends at the north edge. A chain never ends on a
# synchronizer's first stage, whose input comes from another clock domain.
set chains {}
dict for {port count} $scan_domains {
  set members [lsort -integer -index 0 [dict get $flops $port]]
  set length [expr {([llength $members] + $count - 1) / $count}]
  if {$length > $scan_chain_limit} {
    error "[llength $members] scan flops on $port need chains of $length, over the limit of $scan_chain_limit"
  }
  for {set chain 0} {$chain < $count} {incr chain} {
    set slab [lrange $members [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $slab] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $slab 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $slab $half end]]
    set order [concat $down $up]
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [string match $scan_no_chain_end [[lindex $order $last 2] getName]]} {
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order $last+1 end] [list [lindex $order $last]]]
    lappend chains $order
  }
}
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains built, $scan_chains wanted"
}

# Stitch
# scan_out is tied low in the RTL, so its tie buffer is removed and the port joins the last QN.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bit [expr {$scan_chain_first + $chain}]
  set previous [[$block findBTerm "scan_in\[$bit\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$bit\]"]
    [$block findBTerm "scan_in\[$bit\]"] connect $previous
  }
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$bit\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "scan_out\[$bit\] is driven by [$driver getName], which is no tie"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $old
  puts "Chain $bit: [llength [lindex $chains $chain]] flops, ending at [[lindex $chains $chain end 2] getName]"
}

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
          odb::dbNet_destroy $net
        }
      }
    }
  }
}

write_db $build/3_2_scan_stitch.odb
