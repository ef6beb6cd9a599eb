source [file join [file dirname [info script]] settings.tcl]
set build $::env(LANE_BUILD)
set_thread_count $thread_count

proc read_libraries {corner} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  set folder $platform_dir/lib/NLDM
  foreach vt $vt_flavors {
    read_liberty $folder/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $folder/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $folder/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
}
