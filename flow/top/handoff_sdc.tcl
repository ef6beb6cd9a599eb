set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message STA 1212

# libraries of the slow corner
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
                  SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $::env(TOP_LANE_VIEWS)/warp_lane_slow.lib
read_db $::env(TOP_BUILD)/6_final.odb

# The project's constraints call the sign-off command's port-budget
# procedures, which the chip top does not have. write_sdc gives the same
# constraints with every value resolved.
set mode $::env(TOP_SDC_MODE)
set ::clock_tree_built 1
read_sdc constraints/warp_engine.$mode.sdc
write_sdc -digits 3 $::env(TOP_VIEWS)/warp_engine.$mode.sdc
