# coal_top power grid: M1 and M2 rails, M7 over cells and tiles, M8 across, M9 under the bump columns

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# One M7 strap in each gap of the tiles' south pin rows (floorplan.tcl)
foreach strap $core_straps {
  lassign $strap net x
  add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $die_width -offset $x \
    -number_of_straps 1 -nets $net
}

# The margins west of the first tile and east of the last hold only 1.6 um of rows, too narrow
# for the regular M7 pitch, so each gets a pair of its own, 0.5 um apart, on the side away from the
# die's edge. Nearer the edge, the landings of the straps' vias on every rail stand against the ends
# of the edge pins (0.2 um long).
set margin_rows [expr {$tile_first_x - $tile_halo_x}]
set margin_pair 0.5
set margin_spacing [expr {$margin_pair - $margin_strap_width}]
set margin_inner [expr {$margin_strap_width / 2 + 0.07}]
add_pdn_stripe -grid core -layer M7 -width $margin_strap_width -spacing $margin_spacing \
  -pitch $die_width -offset [expr {$margin_rows - $margin_inner - $margin_pair}] -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width $margin_strap_width -spacing $margin_spacing \
  -pitch $die_width -offset [expr {$die_width - $margin_rows + $margin_inner}] -number_of_straps 1

# M8 and M9 carry power only
# The deck allows neither layer wider than 2 um, so each bump column gets a group of M9 straps
# that covers most of its half slot, and M8 has to carry current across the rest of it.
# The rows under the tiles are too low for a full M8 pair, so they get a narrow pair of their own
# and the regular pattern starts above it.
set low_width 0.8
add_pdn_stripe -grid core -layer M8 -width $low_width -spacing $low_width -pitch $die_height \
  -offset 0.6 -number_of_straps 1
set m8_pitch [expr {2 * ($m8_width + $m8_spacing)}]
set m8_first [expr {0.6 + 2.5 * $low_width + $m8_spacing + $m8_width / 2}]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch \
  -offset $m8_first
# pdngen drops every other strap of a group at pitches of 3 to 4 um, so the group uses 6.4 um.
set m9_pitch [expr {$m9_width + $m9_spacing}]
set m9_first [expr {$bump_first_x - ($m9_straps - 1) * $m9_pitch / 2.0}]
for {set strap 0} {$strap < $m9_straps} {incr strap} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset [expr {$m9_first + $strap * $m9_pitch}]
}

add_pdn_connect -grid core -layers {M1 M2}
# Default V6 arrays between the M6 landings and the M7 straps stand 34 nm apart, where the deck
# wants 45 (V6.S.1-2-3), hence the cut pitch, as in the tile grid below. Three cuts across the strap
# keep its M3 landings 0.196 um wide, about as wide as the tile's. The full seven make them 0.508 um
# wide, and the router leaves M3 faults at their edges in the switch strip (top-route-8). Every
# stack has a single V5 cut either way, so its resistance barely changes.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078 -max_columns 3
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the via spacing rule, hence the cut pitch.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tile grid
# Dense M7 over each tile drops onto the tile's M6 straps, which are its supply pins. The grid
# keeps to the tile in x, because with the rows' halo of 0.2 um pdngen cuts the inner margin strap
# beside the end tiles and draws a stray strap at the die edge, under the read-return pins.
define_pdn_grid -macro -name tile -cells $tile_master -voltage_domains CORE \
  -halo [list 0 $tile_halo_y 0 $tile_halo_y] -grid_over_boundary
add_pdn_stripe -grid tile -layer M7 -width $m7_width -pitch $m7_tile_pitch \
  -spacing [expr {$m7_tile_pitch / 2 - $m7_width}] -offset [expr {$m7_tile_pitch / 4}]
# Default V6 arrays break the via spacing rule, hence the cut pitch.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points
# Each bump feeds the M9 straps under its pad at points along the pad, listed for the sign-off
# configuration's [power] sources.
proc straps_under {net layer left right} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {$centre > $left && $centre < $right && $centre ni $centres} {
        lappend centres $centre
      }
    }
  }
  return [lsort -real $centres]
}

set block [ord::get_db_block]
set points {VDD {} VSS {}}
for {set column 0} {$column < $bump_columns} {incr column} {
  set x [expr {$bump_first_x + $column * $bump_pitch}]
  set net_name [expr {$column % 2 ? "VSS" : "VDD"}]
  set straps [straps_under [$block findNet $net_name] M9 [expr {$x - $bump_pad / 2}] [expr {$x + $bump_pad / 2}]]
  if {[llength $straps] == 0} {
    error "no M9 strap of $net_name under the bump column at x = $x"
  }
  for {set row 0} {$row < $bump_rows} {incr row} {
    foreach offset $bump_feed_offsets {
      set y [expr {$bump_first_y + $row * $bump_pitch + $offset}]
      foreach strap $straps {
        dict lappend points $net_name [format {["M9", %.3f, %.3f]} $strap $y]
      }
    }
  }
}
set fragment [open $build/power_sources.toml w]
puts $fragment "\[power\]"
dict for {net_name list} $points {
  puts $fragment "sources.$net_name = \[[join $list {, }]\]"
}
close $fragment
puts "bump feed points: [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS"
