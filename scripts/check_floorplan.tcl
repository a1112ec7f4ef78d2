# Tile floorplan and scan targets, held against the flow's settings and a placed layout.
# Run in openroad with SETTINGS (the block's setup.tcl) and DESIGN (.odb, or .def over the kit's LEFs).

# Targets
set target_width 86.4
set target_utilization 0.52
# The placed tile may exceed the floorplan's utilization by the port buffers and repair, up to
# this margin, and must not fall more than half a point below it.
set utilization_margin {-0.005 0.02}
set top_layer 6
set chain_count 8
set chain_limit 1000
set clock_port clk
set clock_pin_tolerance 0.5

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc finish {} {
  global failures
  puts "check_floorplan: $failures failures"
  exit [expr {$failures > 0}]
}
proc layer_number {name} {
  if {![regexp {^M([0-9]+)$} $name -> number]} {
    return 99
  }
  return $number
}

foreach variable {SETTINGS DESIGN} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    fail "input $variable is missing"
    finish
  }
}

# Settings
# Every line must be a comment, a blank or one whole set command. Values are read as text and
# never evaluated.
set settings {}
set pending ""
set number 0
set file [open $::env(SETTINGS)]
while {[gets $file line] >= 0} {
  incr number
  if {$pending eq "" && [regexp {^\s*(#.*)?$} $line]} {
    continue
  }
  append pending $line "\n"
  if {![info complete $pending]} {
    continue
  }
  if {![regexp {^\s*set\s+([A-Za-z_]+)\s+(.*\S)\s*$} $pending -> name value]} {
    fail "settings line $number is not understood: [string trim $pending]"
    finish
  }
  if {[string index $value 0] eq "\{"} {
    set value [lindex $value 0]
  }
  dict set settings $name $value
  set pending ""
}
close $file
if {$pending ne ""} {
  fail "settings end inside a value"
  finish
}
foreach name {die_width target_utilization row_height signal_layers clock_layers scan_chains scan_chain_limit bus_band} {
  if {![dict exists $settings $name]} {
    fail "settings have no $name"
    finish
  }
}

if {abs([dict get $settings die_width] - $target_width) < 1e-6} {
  pass "setting die_width is $target_width um"
} else {
  fail "setting die_width is [dict get $settings die_width] um, not $target_width"
}
if {abs([dict get $settings target_utilization] - $target_utilization) < 1e-6} {
  pass "setting target_utilization is $target_utilization"
} else {
  fail "setting target_utilization is [dict get $settings target_utilization], not $target_utilization"
}
foreach name {signal_layers clock_layers} {
  set highest [layer_number [lindex [split [dict get $settings $name] -] end]]
  if {$highest <= $top_layer} {
    pass "setting $name ends at M$highest"
  } else {
    fail "setting $name reaches M$highest, above M$top_layer"
  }
}
if {[dict get $settings scan_chains] == $chain_count && [dict get $settings scan_chain_limit] <= $chain_limit} {
  pass "settings ask for $chain_count chains of at most [dict get $settings scan_chain_limit] flops"
} else {
  fail "settings ask for [dict get $settings scan_chains] chains of [dict get $settings scan_chain_limit] flops"
}

# Layout
set design $::env(DESIGN)
if {[file extension $design] eq ".def"} {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_def $design
} else {
  read_db $design
}
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]
set core [$block getCoreArea]
set row_height [dict get $settings row_height]

# Outline
if {abs($die_width - $target_width) < 0.0005} {
  pass "outline width $die_width um"
} else {
  fail "outline width $die_width um, not $target_width"
}
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) < 1e-6 && abs($die_height / $row_height - round($die_height / $row_height)) < 1e-6} {
  pass [format "core height %.3f um is %d whole rows" $core_height [expr {round($rows)}]]
} else {
  fail [format "core height %.3f um or die height %.3f um is not whole rows" $core_height $die_height]
}

# Utilization, standard cells without taps, fill or decap over the core
set cell_area 0.0
set outside 0
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
  if {[string match SDFH* $name]} {
    lappend flops $inst
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
set core_area [expr {([$core xMax] - [$core xMin]) / $dbu * $core_height}]
set utilization [expr {$cell_area / $core_area}]
lassign $utilization_margin below above
if {$utilization >= $target_utilization + $below && $utilization <= $target_utilization + $above} {
  pass [format "utilization %.2f%% (target %.0f%%, allowed %.1f%% to %.1f%%)" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * ($target_utilization + $below)}] [expr {100 * ($target_utilization + $above)}]]
} else {
  fail [format "utilization %.2f%% is outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
    [expr {100 * ($target_utilization + $below)}] [expr {100 * ($target_utilization + $above)}]]
}

# Keep-outs: no cell outside the core rows, none on a blockage, no pin on a strap of its layer
if {$outside == 0} {
  pass "every cell lies inside the core rows"
} else {
  fail "$outside cells lie outside the core rows"
}
set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
if {$blocked == 0} {
  pass "no cell on a placement blockage"
} else {
  fail "$blocked cells on placement blockages"
}
set straps {}
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      set supply_top [expr {max($supply_top, [layer_number $layer])}]
      lappend straps [list $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
if {$supply_top == 0} {
  fail "the layout has no supply wires"
} elseif {$supply_top <= $top_layer} {
  pass "supply wires end at M$supply_top"
} else {
  fail "supply wires reach M$supply_top"
}

# Pins: side, layers and order
# Each group of ports has its edge and layers. The read-return bus must lie in the upper half.
set plan {
  {^in_}                                   south {M3 M5}
  {^(out_|csr_|scan_|rst_n$|clk$)}         north {M3 M5}
  {^rr_in_}                                west  {M4 M6}
  {^rr_out_}                               east  {M4 M6}
}
set clearance [expr {round(0.04 * $dbu)}]
set misplaced 0
set on_strap 0
set order {south {} north {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set expected ""
  foreach {pattern edge layers} $plan {
    if {[regexp $pattern $name]} {
      set expected [list $edge $layers]
      break
    }
  }
  set bpins [$bterm getBPins]
  if {$expected eq "" || [llength $bpins] != 1} {
    fail "port $name has no planned side or not exactly one pin"
    incr misplaced
    continue
  }
  lassign $expected edge layers
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set touches {}
  if {[$box xMin] <= [$die xMin]} { lappend touches west }
  if {[$box xMax] >= [$die xMax]} { lappend touches east }
  if {[$box yMin] <= [$die yMin]} { lappend touches south }
  if {[$box yMax] >= [$die yMax]} { lappend touches north }
  if {$touches ne [list $edge] || $layer ni $layers} {
    fail "pin $name is on the [join $touches +] edge on $layer, planned $edge on [join $layers /]"
    incr misplaced
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$edge in {west east} && $y < $die_height / 2} {
    fail [format "pin %s at y = %.2f um is below the bus band" $name $y]
    incr misplaced
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {$name eq $clock_port && abs($x - $die_width / 2) > $clock_pin_tolerance} {
    fail [format "clock pin at x = %.2f um is off the centre" $x]
    incr misplaced
  }
  foreach strap $straps {
    lassign $strap strap_layer x0 y0 x1 y1
    if {$strap_layer eq $layer && [$box xMin] < $x1 + $clearance && [$box xMax] > $x0 - $clearance \
        && [$box yMin] < $y1 + $clearance && [$box yMax] > $y0 - $clearance} {
      incr on_strap
      fail "pin $name touches a supply strap on $layer"
    }
  }
  if {[regexp {^(in|out)_(addr|data)\[([0-9]+)\]$} $name -> side kind index]} {
    dict lappend order $edge [list [$box xMin] [expr {$index % 32}]]
  } elseif {[regexp {^csr_(wdata|rdata)\[([0-9]+)\]$} $name -> kind index]} {
    dict lappend order north [list [$box xMin] $index]
  }
}
if {$misplaced == 0} {
  pass "every pin is on its planned edge and layer, the bus in the upper half and the clock at the centre"
}
if {$on_strap == 0} {
  pass "no pin touches a supply strap of its layer"
}
foreach edge {south north} {
  set last -1
  set broken 0
  foreach entry [lsort -integer -index 0 [dict get $order $edge]] {
    set bit [lindex $entry 1]
    if {$bit < $last} {
      incr broken
    }
    set last $bit
  }
  if {[llength [dict get $order $edge]] == 0} {
    fail "no data pins on the $edge edge"
  } elseif {$broken == 0} {
    pass "$edge data pins are in bit-major order"
  } else {
    fail "$edge data pins break bit-major order $broken times"
  }
}

# Routing layers
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[layer_number [[$box getTechLayer] getName]] > $top_layer} {
        incr high_pins
      }
    }
  }
}
set high_wires 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    if {[layer_number [[$guide getLayer] getName]] > $top_layer} {
      incr high_wires
    }
  }
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$high_pins == 0 && $high_wires == 0} {
  pass "no signal pin or route guide above M$top_layer ($routed nets have wires)"
} else {
  fail "$high_pins pins and $high_wires route guides above M$top_layer"
}

# Scan chains
# Each chain is traced from scan_in[c] through SI and QN to scan_out[c].
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} {
    return $clock_roots($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        set pin [[$input getMTerm] getName]
        if {$pin in {A CLK} && [$input getNet] ne "NULL"} {
          set root [clock_root [$input getNet]]
        }
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Nets reached from a net through buffers, which port buffering and repair put into the chains
proc buffered {net} {
  set reached [list $net]
  set index 0
  while {$index < [llength $reached]} {
    set current [lindex $reached $index]
    incr index
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend reached [$output getNet]
        }
      }
    }
  }
  return $reached
}

set traced 0
set chains_found 0
set stitched {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set out [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL" || [$out getNet] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$port getNet]
  set length 0
  set domains {}
  set ended 0
  while {1} {
    set nets [buffered $net]
    if {$length > 0 && [$out getNet] in $nets} {
      set ended 1
      break
    }
    set next {}
    foreach reached $nets {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend next [$iterm getInst]
        }
      }
    }
    if {[llength $next] != 1 || [info exists seen([lindex $next 0])]} {
      break
    }
    set next [lindex $next 0]
    set seen($next) 1
    incr length
    dict incr domains [clock_root [[$next findITerm CLK] getNet]]
    set net [[$next findITerm QN] getNet]
  }
  incr traced $length
  if {!$ended} {
    fail "chain $chain stops after $length flops without reaching scan_out\[$chain\]"
  } elseif {$length > $chain_limit} {
    fail "chain $chain has $length flops, over $chain_limit"
  } elseif {[dict keys $domains] ne [list $clock_port]} {
    fail "chain $chain crosses clock roots [dict keys $domains]"
  } else {
    incr chains_found
    lappend stitched $length
  }
}
if {$chains_found == $chain_count && $traced == [llength $flops]} {
  pass "$chain_count chains of [join $stitched {, }] flops cover all [llength $flops] scan flops on $clock_port"
} elseif {$traced != [llength $flops]} {
  fail "the chains hold $traced of [llength $flops] scan flops"
}

finish
