set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212

set corner $::env(TOP_VIEW_CORNER)
set role [dict get {SS slow TT typical FF fast} $corner]
set folder $::env(TOP_VIEWS)
file mkdir $folder

# libraries of the one corner
# A view is written with a single corner loaded, since with several the
# fast view takes the slow clock-to-output.
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(TOP_LANE_VIEWS)/warp_lane_$role.lib

read_db $::env(TOP_BUILD)/6_final.odb
read_spef $::env(TOP_BUILD)/6_final.spef

# view constraints
# The chip top applies its own drivers, uncertainty and derates, which a
# view that kept them would count twice. The functional mode's case
# analysis stays, so the view times the functional mode.
set source [open constraints/warp_engine.func.sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $folder/warp_engine_view.sdc
set copy [open $view_sdc w]
puts $copy "# written by flow/top/views.tcl from constraints/warp_engine.func.sdc"
foreach line $lines {
  if {[regexp {^\s*(set_driving_cell|set_clock_uncertainty|set_timing_derate)\M} $line]} continue
  puts $copy $line
}
close $copy
set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name warp_engine_$role -cell_name warp_engine $folder/warp_engine_$role.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/warp_engine.lef
}
