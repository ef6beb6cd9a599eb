source [file join [file dirname [info script]] backend.tcl]

read_db $build/13_global_route.odb
if {![grt::have_routes]} {
  error "13_global_route.odb holds no global routes"
}
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/14_route_drc.rpt \
  -output_maze $build/reports/14_route_maze.log \
  -drc_report_iter_step 8 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]

# antennas
set antenna_violations [check_antennas -report_file $build/reports/14_antennas.txt]

set report [open $build/reports/14_detail_route.txt w]
puts $report "route_violations $violations"
puts $report "antenna_violations $antenna_violations"
close $report

if {![design_is_routed -verbose]} {
  error "nets are left unrouted"
}

write_db $build/14_detail_route.odb
