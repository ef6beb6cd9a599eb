source [file join [file dirname [info script]] backend.tcl]

read_db $build/12_shift_hold.odb
read_corner_libraries $repair_corners
set_wire_models
estimate_parasitics -placement
read_built_constraints $::env(LANE_SDC)

# capacity
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Timing is not repaired on the global routes. A repair there and the
# legalization after it made the north-west corner overflow again, and the
# second route did not converge in 50 rounds. The ECO repairs the routed
# database on extracted parasitics instead.
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/13_congestion.rpt -verbose

# antennas
# The ASAP7 technology LEF states no antenna rules and the kit has no
# diode cell, so the check is run and any finding stops the stage.
set antenna_violations [check_antennas -report_file $build/reports/13_antennas.txt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break the antenna rules after global route"
}

estimate_parasitics -global_routing
write_summary $build/reports/13_global_route.txt global_route
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/13_global_route_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/reports/13_global_route_paths.txt

write_db $build/13_global_route.odb
