set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212
suppress_message ODB 1003

# libraries at the slow and the fast corner
set lane_views [dict create SS $::env(TOP_LANE_LIB) FF $::env(TOP_LANE_LIB_FAST)]
define_corners SS FF
foreach corner {SS FF} {
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeram7_256x32.lib
  if {[dict get $lane_views $corner] ne ""} {
    read_liberty -corner $corner [dict get $lane_views $corner]
  }
}
