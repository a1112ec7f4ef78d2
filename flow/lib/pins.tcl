# Edge pin placement shared by the levels

# Spans {low high} in um that the supply straps of one layer cover along the edge. pdngen centres
# the first strap of each pair at the offset from the core's origin.
proc strap_spans {layer} {
  global straps
  if {![dict exists $straps $layer]} {
    return {}
  }
  set spans {}
  dict with straps $layer {
    set first [expr {$origin + $offset - $width / 2.0}]
    for {set start $first} {$start < $extent} {set start [expr {$start + $pitch}]} {
      lappend spans [list $start [expr {$start + 2 * $width + $spacing}]]
    }
  }
  return $spans
}

# Spread the ports in order over [start, end] um of one edge, alternating between two layers.
# Pins keep clear of the straps that run up to the edge, on every layer, because each strap ends
# in via stacks down to the outer rail.
proc place_edge_pins {names edge layers start end} {
  global pin_length pin_width pin_clearance die_width die_height
  set strap_layer [expr {$edge in {north south} ? "M5" : "M6"}]
  set free {}
  set low $start
  foreach span [strap_spans $strap_layer] {
    lassign $span span_low span_high
    set span_low [expr {$span_low - $pin_clearance}]
    set span_high [expr {$span_high + $pin_clearance}]
    if {$span_high <= $low || $span_low >= $end} {
      continue
    }
    if {$span_low > $low} {
      lappend free [list $low $span_low]
    }
    set low [expr {max($low, $span_high)}]
  }
  if {$low < $end} {
    lappend free [list $low $end]
  }
  set length 0.0
  foreach interval $free {
    set length [expr {$length + [lindex $interval 1] - [lindex $interval 0]}]
  }
  set step [expr {$length / [llength $names]}]

  set index 0
  foreach name $names {
    set distance [expr {($index + 0.5) * $step}]
    foreach interval $free {
      lassign $interval low high
      if {$distance <= $high - $low} {
        set position [expr {$low + $distance}]
        break
      }
      set distance [expr {$distance - ($high - $low)}]
    }
    set layer [lindex $layers [expr {$index % 2}]]
    set width [dict get $pin_width $layer]
    switch $edge {
      south { set location [list $position 0]; set size [list $width $pin_length] }
      north { set location [list $position $die_height]; set size [list $width $pin_length] }
      west { set location [list 0 $position]; set size [list $pin_length $width] }
      east { set location [list $die_width $position]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
