source [file join [file dirname [info script]] setup.tcl]

set corner $::env(LANE_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set folder $build/abstract
file mkdir $folder

read_db $build/9_detail_place.odb
read_libraries $corner

# write_timing_model counts the driving cell of a clock port into every
# arc, so the view is written from a copy of the SDC without drivers.
set source [open $::env(LANE_SDC)]
set copy [open $folder/warp_lane_view.sdc w]
foreach line [split [read $source] \n] {
  if {![string match set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $source
close $copy
read_sdc $folder/warp_lane_view.sdc

source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

write_timing_model -library_name warp_lane_$role -cell_name warp_lane $folder/warp_lane_$role.lib
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/warp_lane.lef
}
