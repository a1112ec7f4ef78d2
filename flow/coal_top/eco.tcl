# Engineering change edits on the routed top database, sourced by the ECO stage before its timing repair

# Router violations left by the routing stage
# Every signal net that the router's report names loses its wire here, so that the ECO's
# incremental route connects it afresh. The supply nets that the report names keep their shapes.
# A report that is missing, or a violation whose nets cannot be read or found, stops the stage.
# The reroute does not mend a fault against the grid's own shapes, such as a via stack's landing.
set drc_report $reports/5_2_route_drc.rpt
if {![file readable $drc_report]} {
  error "top ECO: no router violation report $drc_report"
}
set channel [open $drc_report]
set drc_text [read $channel]
close $channel
set drc_nets [dict create]
set drc_count 0
foreach line [split $drc_text \n] {
  if {[regexp {^\s*violation type:} $line]} {
    incr drc_count
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    set found 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "top ECO: net $name of the router's report is not in the database"
        }
        incr found
        if {![$net isSpecial]} {
          dict set drc_nets $name $net
        }
      }
    }
    if {$found == 0} {
      error "top ECO: a violation in $drc_report names no net: $line"
    }
  }
}
set cleared 0
foreach net [dict values $drc_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "top ECO: $drc_count router violations in $drc_report, [dict size $drc_nets] signal nets named, $cleared wires removed"
