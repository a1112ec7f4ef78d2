# The level's functional SDC as the repair stages read it: the specification's constraints, then
# the flow's own tighter input delays (flow_input_delays: clock, port and ps, each counted from the
# same mean arrival as the SDC's). They make repair leave room inside the level that a level above
# needs; sign-off and the timing views read the SDC alone.
proc read_flow_sdc {} {
  uplevel #0 [list read_sdc $::sdc_func]
  foreach {clock port delay} $::flow_input_delays {
    set ports [get_ports -quiet $port]
    if {![llength $ports]} {
      error "flow_input_delays: no port $port"
    }
    set_input_delay {*}[at_mean_arrival $clock] -max $delay $ports
    puts "flow SDC: $port at $delay ps after the mean arrival of $clock"
  }
}
