# Top legalization after route repair, and the global route that the detailed router follows
# Legalization moves cells by at most 2.2 um (top-route-9). The legal placement is routed afresh
# from its own pin access, as in the repair stage.

set route_db 5_2_0_repaired.odb
source [file join [file dirname [info script]] route_open.tcl]

detailed_placement
check_placement -verbose
global_connect
pin_access
# The router writes its report only where it leaves congestion, so an old one must not stand.
set congestion $reports/5_2_1_congestion_legal.rpt
file delete $congestion
# The most critical tenth of the nets are routed first and on the upper layers, because the legal
# placement's route otherwise misses setup by about 118 ps where the repair's route meets it
# (top-route-10).
global_route -critical_nets_percentage 10 -resistance_aware -congestion_iterations 100 -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing

# Overflow stops the stage at the limits of the routing stage
set overflow 0
set most 0
if {[file exists $congestion]} {
  set channel [open $congestion]
  foreach line [split [read $channel] \n] {
    if {[regexp {overflow:\s*(\d+)} $line -> units]} {
      incr overflow $units
      set most [expr {max($most, $units)}]
    } elseif {[regexp {overflow} $line]} {
      error "unread overflow line in $congestion: $line"
    }
  }
  close $channel
}
puts "Routes for the detailed router: $overflow units of overflow, at most $most in a cell"
if {$overflow > $route_overflow_limit || $most > 2} {
  error "the routes left $overflow units of overflow, at most $most in a cell"
}
write_db $build/5_2_1_repair.odb

set timing $reports/5_2_1_legal_timing.txt
report_worst_slack -max > $timing
report_worst_slack -min >> $timing
report_tns -max >> $timing
report_tns -min >> $timing
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded >> $timing
report_checks -path_delay min -scenes FF -group_path_count 3 -format full_clock_expanded >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_design_area
