source [file join [file dirname [info script]] setup.tcl]

read_db $build/8_scan_chains.odb
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_dont_use [get_lib_cells $::env(LANE_DONT_USE)]

# electrical repair on placement parasitics
# scan_en switches between shift and capture, so its case analysis is lifted
# here to give it a buffer tree like any other net
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/9_detail_place.odb
