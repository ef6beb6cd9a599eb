source [file join [file dirname [info script]] setup.tcl]

read_db $build/6_scan_cells.odb

# port buffers, placed with the rest of the cells; scan_in and scan_out get
# theirs once the chains are stitched (detail_place.tcl)
source [file join [file dirname [info script]] port_buffers.tcl]
set block [ord::get_db_block]
set port_buffers [insert_port_buffers $block [unbuffered_ports $block {scan_in scan_out}]]
set report [open $build/reports/global_place.txt w]
puts $report "port_buffers $port_buffers"
close $report
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

global_placement -timing_driven -routability_driven \
  -density $placement_density \
  -pad_left $placement_padding -pad_right $placement_padding

write_db $build/7_global_place.odb
