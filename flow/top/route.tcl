source $::env(TOP_FLOW)/corners.tcl
read_db $::env(TOP_BUILD)/5_1_repair.odb
source $::env(TOP_FLOW)/rc.tcl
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

# core_clk arrivals at the top flops, the SRAM pins and the partition pins
proc clock_table {stage} {
  global reports
  set groups [list \
    "partition pins" [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *] -filter "name == core_clk"] \
    "top flops" [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == CLK"] \
    "SRAM clock pins" [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]]
  set report [open $reports/$stage.rpt a]
  foreach {label pins} $groups {
    set values [lmap pin $pins { get_property $pin arrival_max_rise }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $report [format "%s core_clk SS %s: %d pins, %.1f to %.1f ps, spread %.1f ps" $stage $label \
      [llength $values] $low $high [expr {$high - $low}]]
  }
  close $report
}

# global route (groute.tcl)
source $::env(TOP_FLOW)/groute.tcl
top_global_route $reports/5_2_congestion.rpt

estimate_parasitics -global_routing
file delete $reports/5_2_global_route.rpt
summary 5_2_global_route
clock_table 5_2_global_route

# clock balance on routed wires
# The tree stage balances the top flops, the SRAM pins and the partition pins
# on placement estimates. On global-route wires the long branches to the
# partitions and the banks come out later than estimated (top-route-2: the
# partition pins 200 to 250 ps), so the delay buffers in front of the three
# roots are set again here, against the global-route parasitics, and the
# changed nets are routed incrementally.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *] -filter "name == core_clk"]
set flop_clock_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == CLK"]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set lane_latency 250.0
if {$lane_insertion ne "NULL" && [llength [$lane_insertion getValue]] >= 3} {
  set lane_latency [lindex [$lane_insertion getValue] 2]
}
set delay_count 0
proc add_delay {inst_name count} {
  global block delay_count
  set db [ord::get_db]
  set root [$block findInst $inst_name]
  set input [$root findITerm A]
  lassign [$root getLocation] root_x root_y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set name core_clk_delay_route_$delay_count
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] $name]
    $buffer setLocation $root_x $root_y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    incr delay_count
  }
}
proc remove_delay {inst_name} {
  global block
  set input [[$block findInst $inst_name] findITerm A]
  set buffer [[[$input getNet] getFirstOutput] getInst]
  if {![string match core_clk_delay_* [$buffer getName]]} {
    return 0
  }
  set net [[$buffer findITerm A] getNet]
  set output [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $net
  return 1
}
proc lane_lead {} {
  global lane_clock_pins flop_clock_pins lane_latency
  return [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $lane_clock_pins]] - $lane_latency}]
}
proc bank_lead {} {
  global sram_clock_pins flop_clock_pins
  return [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $sram_clock_pins]]}]
}
# One delay buffer is worth about 20 ps; a root's own delay buffers are taken
# out before the other side is delayed, so that insertion does not grow.
# A gap under 25 ps is left alone: each change reroutes the root's net
# incrementally, without the resistance-aware assignment of the full route,
# and a 14 ps gap so mended widened the partition pins' spread from 35.7 to
# 101.2 ps and took setup from -179.0 to -439.2 ps (top-route-6).
proc balance {late_root early_root gap} {
  if {abs($gap) < 25.0} {
    return 0
  }
  set count [expr {int(round(abs($gap) / 20.0))}]
  set changed 0
  for {set index 0} {$index < $count} {incr index} {
    set root [expr {$gap > 0 ? $early_root : $late_root}]
    set other [expr {$gap > 0 ? $late_root : $early_root}]
    # gap > 0: the first side is early and takes a delay, or the other side
    # gives one back
    if {$other ne "" && [remove_delay $other]} {
      incr changed
    } elseif {$root ne ""} {
      add_delay $root 1
      incr changed
    }
  }
  return $changed
}
set report [open $reports/5_2_global_route.rpt a]
# The tree stage keeps its buffers from the later repairs; here they are
# free again for the delay buffers, and kept again afterwards.
foreach inst [$block getInsts] {
  if {![string match core_clk_* [$inst getName]]} continue
  unset_dont_touch [get_cells [$inst getName]]
  set output [[$inst getFirstOutput] getNet]
  if {$output ne "NULL"} {
    unset_dont_touch [get_nets [$output getName]]
  }
}
# The incremental route inherits the residue of overflow that the full route
# leaves, and stops with GRT-0116 unless it too allows congestion
# (top-route-9).
global_route -start_incremental
for {set round 0} {$round < 3} {incr round} {
  set lane_gap [lane_lead]
  set bank_gap [bank_lead]
  puts $report [format "clock balance round %d: partition pins %.1f ps from their aim, SRAM pins %.1f ps before the top flops" \
    $round $lane_gap $bank_gap]
  # lane_gap > 0: the partitions are early; bank_gap > 0: the banks are early
  set changed [balance core_clk_core_root core_clk_lanes_root $lane_gap]
  incr changed [balance "" core_clk_banks $bank_gap]
  if {$changed == 0} break
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  if {$round < 2} {
    global_route -start_incremental
  }
}
if {$changed != 0} {
  puts $report [format "clock balance after round %d: partition pins %.1f ps from their aim, SRAM pins %.1f ps before the top flops" \
    $round [lane_lead] [bank_lead]]
} else {
  global_route -end_incremental -allow_congestion
}
puts $report "clock balance: $delay_count delay buffers added on global-route wires"
foreach inst [$block getInsts] {
  if {![string match core_clk_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
}
close $report
clock_table 5_2_global_route
summary 5_2_global_route
# no repair on the global routes
# A repair on the global routes' parasitics is not run here. In this
# OpenROAD it either stopped (EST-0104 in this session, top-route-5; GRT-0183
# in a session of its own, top-grx-1) or made no visible progress: repair_design
# had not left its first iteration after 35 minutes (top-grx-2) and after
# 16 minutes on the resistance-aware routes (top-route-7). The slew and setup
# misses that the global routes show are left to the ECO on the routed
# database, and the figures above are kept in the report.
report_checks -path_delay max -group_path_count 20 -format end > $reports/5_2_paths.rpt
report_checks -path_delay max -fields {cap slew fanout} -digits 1 >> $reports/5_2_paths.rpt

# antennas
# The technology LEF states no antenna rules and the kit has no diode cell,
# so the check runs and any finding stops the stage.
set antenna_nets [check_antennas -report_file $reports/5_2_antennas.rpt]
if {$antenna_nets > 0} {
  error "route: $antenna_nets nets break the antenna rules after global route"
}
# parasitics of the global routes for the ECO
# Clock tree buffers named after the nets they drive read as node names in
# a SPEF, where their parasitics are lost (STA-1652), so they take the
# suffix _cell before the file is written, as the final stage names them.
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $net_names $name]} continue
  set new ${name}_cell
  while {[dict exists $net_names $new] || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
}
estimate_parasitics -global_routing -spef_file $::env(TOP_BUILD)/5_2_global_route.spef
write_db $::env(TOP_BUILD)/5_2_global_route.odb
