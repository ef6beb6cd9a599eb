source [file join [file dirname [info script]] setup.tcl]

read_db $build/8_scan_chains.odb

# the scan ports' buffers, now that the chains are stitched; every digital
# port then has one
source [file join [file dirname [info script]] port_buffers.tcl]
set block [ord::get_db_block]
set port_buffers [insert_port_buffers $block [unbuffered_ports $block]]
set left [unbuffered_ports $block]
set report [open $build/reports/detail_place.txt w]
puts $report "port_buffers $port_buffers"
puts $report "unbuffered_ports [llength $left]"
close $report
if {[llength $left]} {
  error "ports left unbuffered: [lmap bterm [lrange $left 0 9] { $bterm getName }]"
}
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
