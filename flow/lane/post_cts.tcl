source [file join [file dirname [info script]] backend.tcl]

read_db $build/10_cts.odb
read_corner_libraries $repair_corners
set_wire_models
estimate_parasitics -placement
read_built_constraints $::env(LANE_SDC)
set_repair_cells

# electrical
repair_design

# setup, then hold
repair_timing -setup -setup_margin $setup_margin -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit -verbose

# legalize
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary $build/reports/11_post_cts.txt post_cts
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/11_post_cts_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $build/reports/11_post_cts_paths.txt

write_db $build/11_post_cts.odb
