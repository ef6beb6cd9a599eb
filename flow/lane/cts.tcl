source [file join [file dirname [info script]] backend.tcl]

# The tree is built at the slow corner alone. With the fast corner loaded
# as well, the builder finds no master for its dummy loads (CTS-0118).
read_db $build/9_detail_place.odb
read_corner_libraries $timing_corner
read_sdc $::env(LANE_SDC)
set_wire_models
set_dont_use [get_lib_cells $::env(LANE_DONT_USE)]

# tree
# The tree is built in the functional mode. The clock multiplexers pass
# core_clk, lane_rclk and ring_clk, each into its own tree, and scan_clk
# shares those trees below the multiplexers in the shift mode.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -repair_clock_nets

# legalize
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
check_placement -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts -out_file $build/reports/cts.txt
report_clock_latency -include_internal_latency -digits 1 > $build/reports/cts_latency.txt

write_db $build/10_cts.odb
