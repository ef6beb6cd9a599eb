set_thread_count $::env(TOP_THREADS)
suppress_message ODB 1003
read_db $::env(TOP_BUILD)/5_2_global_route.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# detailed route, M1 to M7, on the guides of the global route
set_routing_layers -signal M1-M7 -clock M4-M7
detailed_route \
  -droute_end_iter 24 \
  -output_drc $reports/5_3_route_drc.rpt \
  -output_maze $reports/5_3_route_maze.log \
  -drc_report_iter_step 8 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/5_3_antennas.rpt]
set report [open $reports/5_3_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
# A database with open nets is kept under another name, so that make never
# takes it for a finished stage.
if {![design_is_routed -verbose]} {
  write_db $::env(TOP_BUILD)/5_route_open.odb
  error "route: nets are left unrouted"
}
write_db $::env(TOP_BUILD)/5_route.odb
