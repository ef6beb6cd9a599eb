source $::env(TOP_FLOW)/corners.tcl
read_db $::env(TOP_BUILD)/4_cts.odb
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

# repair after the tree
estimate_parasitics -placement
file delete $reports/5_1_repair.rpt
summary 5_1_repair
repair_design -slew_margin 20 -cap_margin 20
# Setup is repaired here with the built tree, in a bounded number of moves
# (placement repairs it first, on ideal clocks), and again on the routed
# database in the ECO stage.
repair_timing -setup -setup_margin 10 -repair_tns 30 -max_iterations 1500 -verbose
# Every fakeram input needs 50 ps of hold at every corner, several buffers a
# pin across the 48 banks, so the buffer limit is raised a little above the
# default.
repair_timing -hold -hold_margin 10 -max_buffer_percent 25 -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
summary 5_1_repair
write_db $::env(TOP_BUILD)/5_1_repair.odb

