source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_scan_cells.odb
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -routability_driven \
  -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding

write_db $build/7_global_place.odb
