# Scan stitching in placement order, after global placement

source [file join [file dirname [info script]] open.tcl]
read_db $build/3_1_global_place.odb

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
set length [expr {($count + $scan_chains - 1) / $scan_chains}]
if {$length > $scan_chain_limit} {
  error "$count scan flops need chains of $length, over the limit of $scan_chain_limit"
}

# Chain order
# The flops are cut by x into one slab a chain, west to east, so that chain c lies under its own
# scan pins. Each chain runs south down the west half of its slab and back north up the east half,
# so it starts and ends at the north edge.
set flops [lsort -integer -index 0 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set slab [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set half [expr {[llength $slab] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $slab 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $slab $half end]]
  lappend chains [concat $down $up]
}

# Stitch
# scan_out is tied low in the RTL, so its tie buffer is removed and the port joins the last QN.
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }
  foreach flop [lindex $chains $chain] {
    set inst [lindex $flop 2]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  foreach iterm [$old getITerms] {
    set driver [$iterm getInst]
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], which is no tie"
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $old
  puts "Chain $chain: [llength [lindex $chains $chain]] flops"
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
