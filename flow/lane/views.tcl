source [file join [file dirname [info script]] backend.tcl]

# one thread on extracted parasitics, as in the ECO
set_thread_count 1

# The views are written from the final database. The early views, from
# which the top is placed while the partition's ECO and final stages run,
# are written the same way from the routed database before the ECO; the
# stage and the folder come from LANE_VIEW_STAGE and LANE_VIEW_FOLDER.
set corner $::env(LANE_CORNER)
set stage [expr {[info exists ::env(LANE_VIEW_STAGE)] ? $::env(LANE_VIEW_STAGE) : "17_final"}]
set folder $build/[expr {[info exists ::env(LANE_VIEW_FOLDER)] ? $::env(LANE_VIEW_FOLDER) : "views"}]
file mkdir $folder

read_db $build/$stage.odb
read_corner_libraries $corner
read_spef $build/$stage.spef

# view constraints
# The view serves both modes of the top, so the mode's case analysis is
# left out and scan_clk is added beside the functional clocks. Drivers,
# uncertainty and derates are left to the top's own constraints, which
# would otherwise count them twice (a driver adds 25 ps to every arc).
set source [open $::env(LANE_SDC)]
set lines [split [read $source] \n]
close $source
set view_sdc $folder/warp_lane_view.sdc
set copy [open $view_sdc w]
puts $copy "# written by flow/lane/views.tcl from $::env(LANE_SDC)"
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_case_analysis|set_clock_uncertainty|set_timing_derate)\M} $line]} continue
  puts $copy $line
}
puts $copy "create_clock -name scan_clk -period 10000 \[get_ports scan_clk\]"
close $copy
read_built_constraints $view_sdc

set role [dict get {SS slow TT typical FF fast} $corner]
write_timing_model -library_name warp_lane_$role -cell_name warp_lane $folder/warp_lane_$role.lib
if {$corner eq $timing_corner} {
  write_abstract_lef -bloat_occupied_layers $folder/warp_lane.lef
}
