# Scan chains of a linked netlist, traced for the shift simulation in scripts/scan_shift.sh.
# Run in openroad with SCAN_LEVEL, SCAN_CHAINS, SCAN_NETLISTS and SCAN_DIR set.

source [file join [file dirname [file normalize [info script]]] .. flow lib platform.tcl]
set level $::env(SCAN_LEVEL)
set chain_count $::env(SCAN_CHAINS)
set work $::env(SCAN_DIR)

# Netlists over the kit's LEFs
# Hierarchical netlists are flattened by the link, so a top's chains run on through its tiles.
suppress_message ORD 2011
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
# RVT cells come from the ECO's threshold swaps.
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach netlist $::env(SCAN_NETLISTS) {
  read_verilog $netlist
}
link_design $level
set block [ord::get_db_block]

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Cell kinds
# A scan flop is any cell with an SI pin. Buffers and inverters are what repair and port
# buffering put into a chain, and a clock may also pass a clock gate.
proc kind {master} {
  set name [$master getName]
  if {[$master findMTerm SI] ne "NULL"} {
    return flop
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  if {[string match ICG* $name]} {
    return gate
  }
  return other
}

# Scan inputs and scan_out ports reached from a net through buffers and inverters, each as
# {kind object inverted}
proc reached {net inverted} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port $bterm $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set kind [kind [$inst getMaster]]
    if {$kind eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {$kind in {buffer inverter}} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [expr {$kind eq "inverter"}]
        lappend found {*}[reached [$output getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  return $found
}

# Port that a clock net comes from, through buffers, inverters and clock gates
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
  foreach iterm [$net getITerms] {
    if {$root ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set inputs {buffer A inverter A gate CLK}
    set kind [kind [$driver getMaster]]
    if {[dict exists $inputs $kind]} {
      set input [$driver findITerm [dict get $inputs $kind]]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set root [clock_root [$input getNet]]
      }
    }
  }
  set clock_roots($net) $root
  return $root
}

# Scan ports
set scan_in_width 0
set scan_out_width 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set scan_in_width [expr {max($scan_in_width, $bit + 1)}]
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> bit]} {
    set scan_out_width [expr {max($scan_out_width, $bit + 1)}]
  }
}
if {$scan_in_width != $chain_count || $scan_out_width != $chain_count} {
  fail "$level has scan_in\[[expr {$scan_in_width - 1}]:0\] and scan_out\[[expr {$scan_out_width - 1}]:0\], not $chain_count chains"
  exit 1
}

# Trace
# From scan_in[c], each step must find exactly one SI, or scan_out[c] alone. ASAP7 scan flops
# have only QN, so every flop inverts, as does every inverter on the way.
set lengths {}
set inversions {}
set clocks {}
set traced 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set inverted 0
  set length 0
  set ended 0
  set owners {}
  while {$net ne "NULL"} {
    set next [reached $net $inverted]
    if {[llength $next] == 0} {
      fail "chain $chain stops after $length flops at net [$net getName], which reaches no SI or scan_out"
      break
    }
    if {[llength $next] > 1} {
      set names {}
      foreach end $next {
        lappend names [[lindex $end 1] getName]
      }
      fail "chain $chain splits after $length flops at net [$net getName], which reaches [join $names {, }]"
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      if {[$object getName] eq "scan_out\[$chain\]"} {
        set ended 1
      } else {
        fail "chain $chain reaches [$object getName] after $length flops"
      }
      break
    }
    if {[info exists seen($object)]} {
      fail "chain $chain meets [$object getName] a second time after $length flops"
      break
    }
    set seen($object) $chain
    incr length
    set owner [expr {[string first / [$object getName]] > 0 ? [lindex [split [$object getName] /] 0] : $level}]
    dict set owners $owner 1
    set clock_net [[$object findITerm CLK] getNet]
    set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
    if {$root eq ""} {
      fail "chain $chain flop [$object getName] has no clock from a port"
      break
    }
    dict set clocks $root 1
    set output [$object findITerm QN]
    if {$output eq "NULL"} {
      set output [$object findITerm Q]
    } else {
      set inverted [expr {!$inverted}]
    }
    set net [$output getNet]
  }
  if {$ended} {
    puts [format "chain %d: %d flops in %s, %s" $chain $length [join [dict keys $owners] " and "] \
      [expr {$inverted ? "inverted" : "not inverted"}]]
  } elseif {$net eq "NULL"} {
    fail "chain $chain stops after $length flops at an unconnected pin or port"
  }
  incr traced $length
  lappend lengths $length
  lappend inversions $inverted
}

# Every scan flop on a chain
set flops 0
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[kind $master] eq "flop"} {
    incr flops
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    dict set physical [$master getName] 1
  }
}
if {$traced != $flops} {
  fail "the chains hold $traced of $flops scan flops"
}
if {$failures > 0} {
  exit 1
}
puts "clocks: [dict keys $clocks]"

# Chain figures for the bench
set longest [tcl::mathfunc::max {*}$lengths]
set file [open $work/chains.vh w]
puts $file "localparam integer CHAINS = $chain_count;"
puts $file "localparam integer LONGEST = $longest;"
set fields {}
foreach length [lreverse $lengths] {
  lappend fields "32'd$length"
}
puts $file "localparam \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join $fields {, }]};"
puts $file "localparam \[CHAINS-1:0\] CHAIN_INVERTED = $chain_count'b[join [lreverse $inversions] {}];"
close $file

# Design under test
# Clock ports get the shift clock, scan_en is held high, and every other input is held low.
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bit -1
  if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name bit]} {
    set name [string map {\\ {}} $name]
  }
  set width [expr {[dict exists $ports $name] ? [lindex [dict get $ports $name] 1] : 0}]
  dict set ports $name [list [$bterm getIoType] [expr {max($width, $bit + 1)}]]
}
set connections {}
dict for {name port} $ports {
  lassign $port direction width
  if {$name in {scan_in scan_out}} {
    set value $name
  } elseif {$name eq "scan_en"} {
    set value "1'b1"
  } elseif {[dict exists $clocks $name]} {
    set value shift_clock
  } elseif {$direction eq "INPUT"} {
    set value "[expr {max($width, 1)}]'d0"
  } else {
    set value ""
  }
  lappend connections "    .$name\($value\)"
}
set file [open $work/dut.vh w]
puts $file "  $level dut (\n[join $connections ",\n"]\n  );"
close $file

# Cells without signal pins (taps, fill, decap) have no Liberty model.
set file [open $work/physical.v w]
foreach name [dict keys $physical] {
  puts $file "module $name;\nendmodule"
}
close $file
