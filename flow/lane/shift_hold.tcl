source [file join [file dirname [info script]] backend.tcl]

read_db $build/11_post_cts.odb
read_corner_libraries $repair_corners
set_wire_models
estimate_parasitics -placement
read_built_constraints [shift_constraints]
set_repair_cells

# In the shift mode scan_clk drives all three trees, so the crossings of
# the functional mode become paths from one tree to another, and their
# hold is repaired here. With scan_en free, repair_design also checks the
# nets that the functional mode holds constant, scan_en among them.
repair_design
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit -verbose

# legalize
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary $build/reports/12_shift_hold.txt shift_hold
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/12_shift_hold_paths.txt

write_db $build/12_shift_hold.odb
