# Die, tile row, rows, pins, taps and power grid of coal_top

# The core starts one row up, so the lowest rail's vias stay inside the die.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# The tiles sit at x = 1.8 + 90t, which is half an M5 pitch off the kit's M5 tracks, so the top's
# M5 tracks are shifted onto the tiles' own.
set m5_grid [$block findTrackGrid [$tech findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_pitch
lassign [$m5_grid getGridPatternY 0] m5_y_origin m5_y_count m5_y_pitch
set m5_origin [expr {(round($tile_first_x * $dbu) + $m5_origin) % $m5_pitch}]
odb::dbTrackGrid_destroy $m5_grid
make_tracks M5 -x_offset [expr {$m5_origin / double($dbu)}] -x_pitch [expr {$m5_pitch / double($dbu)}] \
  -y_offset [expr {$m5_y_origin / double($dbu)}] -y_pitch [expr {$m5_y_pitch / double($dbu)}]

# Tile row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  regexp {(\d+)$} [$inst getName] -> index
  set x [expr {round(($tile_first_x + $tile_pitch * $index) * $dbu)}]
  $inst setOrient R0
  $inst setOrigin $x [expr {round($tile_y * $dbu)}]
  $inst setPlacementStatus FIRM
  dict set tiles $index $inst
}
puts "tiles placed: [dict size $tiles]"

# Switch strip
# The strip above the tiles must hold the port buses' horizontal wires at the die's centre.
set tile_height [expr {[[[dict get $tiles 0] getMaster] getHeight] / double($dbu)}]
set strip_height [expr {$die_height - $tile_y - $tile_height - $tile_halo_y}]
puts [format "switch strip: %.2f um over tiles of %.2f um (at least %.1f um wanted)" \
  $strip_height $tile_height $strip_min]
if {$strip_height < $strip_min} {
  puts "WARNING: the switch strip is [format %.1f [expr {$strip_min - $strip_height}]] um short"
}

# Rows
cut_rows -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y
# The channels between tiles carry only the read-return bus, so they get no rows.
set channel_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$left > $tile_first_x && $right < $die_width - $tile_first_x
      && $right - $left < $tile_pitch - 80.0} {
    odb::dbRow_destroy $row
    incr channel_rows
  }
}
puts "channel rows removed: $channel_rows"

# Core grid's M7 straps
# Each strap reaches every rail under it through a via stack, and the stack's landings on M3 to M6
# would stand in the path of an ingress wire that runs from the south edge up to its tile pin. So
# the straps sit in the gaps of the tile's south pin row, the same gaps in every tile, and run on
# over the switch strip. They alternate between VDD and VSS along the die.
set pin_row {}
foreach mterm [[[dict get $tiles 0] getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[$geometry yMin] == 0} {
        lappend pin_row [list [$geometry xMin] [$geometry xMax]]
      }
    }
  }
}
set gap_need [expr {round(($m7_width + 2 * $m7_pin_clearance) * $dbu)}]
set gap_centres {}
set covered 0
foreach span [lsort -integer -index 0 $pin_row] {
  lassign $span low high
  if {$covered > 0 && $low - $covered >= $gap_need} {
    lappend gap_centres [expr {($covered + $low) / 2}]
  }
  set covered [expr {max($covered, $high)}]
}
set strap_places {}
dict for {index inst} $tiles {
  set origin [lindex [$inst getOrigin] 0]
  foreach centre $gap_centres {
    lappend strap_places [expr {($origin + $centre) / double($dbu)}]
  }
}
set core_straps {}
foreach x [lsort -real $strap_places] {
  lappend core_straps [list [expr {[llength $core_straps] % 2 ? "VSS" : "VDD"}] $x]
}
set strap_step 0
set previous [lindex $core_straps 0 1]
foreach strap [lrange $core_straps 1 end] {
  set strap_step [expr {max($strap_step, [lindex $strap 1] - $previous)}]
  set previous [lindex $strap 1]
}
puts [format "core straps: %d, %d in each tile's pin row, at most %.2f um apart" \
  [llength $core_straps] [llength $gap_centres] $strap_step]
if {$strap_step > $m7_strap_step_max} {
  error "core straps stand up to $strap_step um apart, over m7_strap_step_max"
}

# The straps' landings on the top rail also stand in front of a north pin's wire, so north pins
# skip the places under a strap, widened by pin_strap_clearance.
set strap_half [expr {$m7_width / 2 + $pin_strap_clearance}]
proc strap_band {x} {
  foreach strap $::core_straps {
    set centre [lindex $strap 1]
    if {abs($x - $centre) < $::strap_half} {
      return [list [expr {$centre - $::strap_half}] [expr {$centre + $::strap_half}]]
    }
  }
  return {}
}
proc under_strap {x} {
  return [expr {[strap_band $x] ne {}}]
}
# The nearest place to x outside every strap's band, on either side, that no pin of the same layer
# on that edge holds yet
proc off_strap {x layer} {
  set band [strap_band $x]
  if {$band eq {} && ![pin_taken $x $layer]} {
    return $x
  }
  if {$band eq {}} {
    set band [list $x $x]
  }
  lassign $band low high
  set right [expr {$high + 0.024}]
  set left [expr {$low - 0.024}]
  foreach candidate [expr {$right - $x < $x - $left ? [list $right $left] : [list $left $right]}] {
    while {[pin_taken $candidate $layer] && ![under_strap $candidate]} {
      set candidate [expr {$candidate + ($candidate > $x ? 0.108 : -0.108)}]
    }
    if {![under_strap $candidate]} {
      return $candidate
    }
  }
  error "no place off the straps for a north pin near x = $x"
}
set north_taken {}
proc pin_taken {x layer} {
  foreach {other other_layer} $::north_taken {
    if {$other_layer eq $layer && abs($other - $x) < 0.1} {
      return 1
    }
  }
  return 0
}

# Pins straight across from tile pins
# A port whose net reaches a tile pin is put on the die edge facing that pin,
# on the same layer and at the same x (south, north) or y (west, east).
proc pin_shape {iterm} {
  set box [$iterm getBBox]
  set layer ""
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [[$geometry getTechLayer] getName]
    }
  }
  return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Nets shared by several tiles (clock, reset, scan enable) are left to the centre.
proc tile_pins_on {net master} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $master} {
      incr count
    }
  }
  return $count
}

set edge_pins 0
dict for {index inst} $tiles {
  set tile_box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}
        || [tile_pins_on $net $tile_master] != 1} {
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [pin_shape $iterm] layer x0 y0 x1 y1
      set x [expr {($x0 + $x1) / 2.0 / $dbu}]
      set y [expr {($y0 + $y1) / 2.0 / $dbu}]
      set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
      if {$y0 == [$tile_box yMin]} {
        set location [list $x 0]
        set size [list $width $pin_length]
      } elseif {$y1 == [$tile_box yMax]} {
        # North pins keep off the core straps (see above), a few tenths of a micron from straight.
        set x [off_strap $x $layer]
        lappend north_taken $x $layer
        set location [list $x $die_height]
        set size [list $width $pin_length]
      } elseif {$x0 == [$tile_box xMin]} {
        set location [list 0 $y]
        set size [list $pin_length $width]
      } else {
        set location [list $die_width $y]
        set size [list $pin_length $width]
      }
      place_pin -pin_name [$bterm getName] -layer $layer -location $location \
        -pin_size $size -force_to_die_boundary -placed_status
      incr edge_pins
    }
  }
}
puts "pins facing tile pins: $edge_pins"

# Memory-side, register, clock and reset pins at the centre of the north edge
proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc memory_port_pins {port} {
  set pins [list "mem_valid\[$port\]" "mem_ready\[$port\]"]
  lappend pins {*}[bus_bits mem_word_valid [expr {4 * $port}] 4]
  for {set bit 0} {$bit < 32} {incr bit} {
    for {set slot 0} {$slot < 4} {incr slot} {
      lappend pins "mem_addr\[[expr {32 * (4 * $port + $slot) + $bit}]\]"
    }
    for {set slot 0} {$slot < 4} {incr slot} {
      lappend pins "mem_data\[[expr {32 * (4 * $port + $slot) + $bit}]\]"
    }
    if {$bit % 8 == 7} {
      for {set slot 0} {$slot < 4} {incr slot} {
        lappend pins "mem_be\[[expr {4 * (4 * $port + $slot) + $bit / 8}]\]"
      }
    }
  }
  return $pins
}

set centre_pins [concat [memory_port_pins 0] [memory_port_pins 1]]
lappend centre_pins reg_clk reg_rst_n reg_req reg_we reg_ack
lappend centre_pins {*}[bus_bits reg_addr 0 8] {*}[bus_bits reg_wdata 0 32] {*}[bus_bits reg_rdata 0 32]
lappend centre_pins clk rst_n scan_en
lappend centre_pins {*}[bus_bits scan_in $scan_chain_first $scan_chains] {*}[bus_bits scan_out $scan_chain_first $scan_chains]
lappend centre_pins {*}[memory_port_pins 2] {*}[memory_port_pins 3]

set free_share [expr {1 - [llength $core_straps] * 2 * $strap_half / $die_width}]
set centre_x [expr {$die_width / 2.0 - [llength $centre_pins] * $north_pin_pitch / $free_share / 2.0}]
set index 0
set x $centre_x
foreach name $centre_pins {
  if {[$block findBTerm $name] eq "NULL" || [[$block findBTerm $name] getFirstPinPlacementStatus] ne "NONE"} {
    continue
  }
  set layer [lindex $north_pin_layers [expr {$index % [llength $north_pin_layers]}]]
  while {[under_strap $x] || [pin_taken $x $layer]} {
    set x [expr {$x + $north_pin_pitch}]
  }
  set width [expr {[[$tech findLayer $layer] getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size [list $width $pin_length] -force_to_die_boundary -placed_status
  set x [expr {$x + $north_pin_pitch}]
  incr index
}
puts "pins at the north centre: $index"

set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose]} {
  error "ports without a pin: [lrange $loose 0 9] ([llength $loose] in all)"
}

# Taps and grid
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $tile_halo_x -halo_width_y $tile_halo_y

source $block_dir/pdn.tcl
