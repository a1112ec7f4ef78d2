# Endpoints that set_max_delay bounds from one input

# OpenSTA lists an endpoint as unconstrained when its paths start at an input that has no input
# delay, even where set_max_delay bounds them (the raw resets). The checks count such an endpoint
# as timed when a bound times the path from every input that reaches it. Results are kept per port
# in the caller's ::bounded_ends.
proc bounded_from {port} {
  set name [get_full_name $port]
  if {![dict exists $::bounded_ends $name]} {
    set ends {}
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_path_delay] && ![$end is_unconstrained]} {
        dict set ends [get_full_name [$end pin]] 1
      }
    }
    dict set ::bounded_ends $name $ends
  }
  return [dict get $::bounded_ends $name]
}
