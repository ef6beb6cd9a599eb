set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212
suppress_message ODB 1003

# libraries at the slow and the fast corner
set lane_views [dict create SS $::env(TOP_LANE_LIB) FF [string map {_slow.lib _fast.lib} $::env(TOP_LANE_LIB)]]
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

read_db $::env(TOP_BUILD)/4_cts.odb
source $::env(TOP_FLOW)/rc.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set ::clock_tree_built 1
read_sdc constraints/warp_engine.func.sdc
# The scan enable is left free while repairing, so that the shift paths get
# their hold repair too.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

set block [ord::get_db_block]
# A partition view written before the partition's tree states about 1 ns of
# core_clk insertion (the tree stage records which kind it found). Repairs
# against it would fill the band with hold buffers, so with such a view the
# paths through the partition ports are left out of this session's repairs.
set lane_insertion [odb::dbStringProperty_find $block core_clk_lane_insertion]
if {$lane_insertion ne "NULL" && [lindex [$lane_insertion getValue] 1] eq "budget"} {
  set lane_ports {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *]] {
    if {[get_property $pin lib_pin_name] ni {core_clk lane_rclk ring_clk scan_clk}} {
      lappend lane_ports $pin
    }
  }
  set_false_path -through $lane_ports
  puts "the partition view has no tree: [llength $lane_ports] partition pins left out of repair"
}

set reports $::env(TOP_BUILD)/reports
file mkdir $reports

proc summary {stage} {
  global reports
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [$block getDefUnits]
  set report [open $reports/$stage.rpt a]
  puts $report [format "%s: instances %d, logic cells %d, cell area %.0f um2" $stage [llength [$block getInsts]] $cells [expr {$area / $micron / $micron}]]
  foreach corner {SS FF} {
    puts $report [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $stage $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts $report [format "%s: %d setup and %d hold endpoints violated" $stage [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts $report [format "%s: slew %d, capacitance %d violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  close $report
  puts "route: [exec tail -5 $reports/$stage.rpt]"
}

# repair after the tree
estimate_parasitics -placement
file delete $reports/5_1_repair.rpt
summary 5_1_repair
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 10 -max_iterations 600 -verbose
# Every fakeram input needs 50 ps of hold at every corner, several buffers a
# pin across the 48 banks, so the buffer limit is raised a little above the
# default.
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary 5_1_repair

# global route
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.2
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/5_2_congestion.rpt -verbose

# repair on the routed wires
estimate_parasitics -global_routing
file delete $reports/5_2_global_route.rpt
summary 5_2_global_route
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_2_congestion_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
summary 5_2_global_route

# antennas
# The technology LEF states no antenna rules and the kit has no diode cell,
# so the check runs and any finding stops the stage.
set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules after global route"
}
write_db $::env(TOP_BUILD)/5_2_global_route.odb

# detailed route, M1 to M7
detailed_route \
  -bottom_routing_layer M1 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -output_drc $reports/5_3_route_drc.rpt \
  -output_maze $reports/5_3_route_maze.log \
  -drc_report_iter_step 8 \
  -verbose 1
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/5_3_antennas.rpt]
set report [open $reports/5_3_route.rpt w]
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
close $report
if {![design_is_routed -verbose]} {
  error "route: nets are left unrouted"
}

write_db $::env(TOP_BUILD)/5_route.odb
