# Top: legalization of the route-repair stage's cells, and the global route that the detailed router
# follows (flow/coal_top/detail_route.tcl takes its guides from this stage's database)
# Legalization moves few cells (at most 2.2 um, 7,341 um in all, in top-route-9), and a fresh route
# of the legal placement starts from pin access of its own, as the repair's route did.

set route_db 5_2_0_repaired.odb
source [file join [file dirname [info script]] route_open.tcl]

detailed_placement
check_placement -verbose
global_connect
pin_access
# The router writes its report only where it leaves congestion, so an old one must not stand.
set congestion $reports/5_2_1_congestion_legal.rpt
file delete $congestion
# The most critical tenth of the nets are routed first and on the upper layers. Without that the
# fresh route of the legal placement read -118.31 ps setup and -39.95 ps hold where the repair had
# ended at +0.73 / +4.01 ps; the same database routed this way read -8.43 / +3.86 ps (top-route-10).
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
