# Top detailed route on the guides of the legalization stage's database (route_legal.tcl)

source [file join [file dirname [info script]] .. lib open.tcl]
read_db $build/5_2_1_repair.odb
set_thread_count $route_threads
detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $route_iterations -verbose 1
puts "Detailed route: [detailed_route_num_drvs] violations"
write_db $build/5_2_route.odb
