source $::env(TOP_FLOW)/corners.tcl

read_db $::env(TOP_BUILD)/5_eco_shift.odb
source $::env(TOP_FLOW)/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# parasitics of the shift session, read over placement estimates
# Its new nets and those of this session's repairs have no parasitics in the
# file. Without the estimates they were taken as wireless, and the repair
# left -94.3 ps on 56 endpoints with 619 failed buffer trees (RSZ-0075,
# top-eco-3); with them a probe on the same database reached -61.4 ps on 4
# endpoints with none (top-eco-probe-1).
set eco_from $::env(TOP_ECO_FROM)
set spef_stage [dict get {global_route 5_2_global_route route 5_route} $eco_from]
proc read_parasitics {} {
  global spef_stage
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(TOP_BUILD)/${spef_stage}_$corner.spef
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/warp_engine.func.sdc
# The scan enable is left free while repairing, so that the shift paths get
# their hold repair too.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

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

proc state {} {
  set text {}
  foreach corner {SS FF} {
    append text [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps\n" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  append text [format "endpoints: setup %d, hold %d; violations: slew %d, capacitance %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return $text
}
set report [open $reports/5_eco.rpt w]
puts $report "before\n[state]"

# cells and pins before the repair
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# nets routed again besides this session's own: those that the shift
# session changed, and every signal net at a violation that the detailed
# route left
set carried {}
set list [open $::env(TOP_BUILD)/5_eco_shift_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  dict set carried $name 1
}
close $list
if {$eco_from eq "route"} {
  set drc [open $reports/5_3_route_drc.rpt]
  foreach line [split [read $drc] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set carried [string map {\\ {}} $name] 1
      }
    }
  }
  close $drc
}
puts $report "nets carried from the shift session and the route's violations: [dict size $carried]"
remove_fillers

# clock sinks over the slew limit
# The tree builder left one leaf net of core_clk 90 um long, with five flops
# 86 um from its driver, and their clock pins read 66.3 ps of slew at SS and
# 61.4 ps at TT against 60 ps (top-final-3, signoff-top-5t). Every flop clock
# pin over 58 ps at SS here takes a tree buffer placed among the far sinks of
# its net, which then drives them.
set slew_aim 58.0
set far_sinks {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "name == CLK"] {
  if {[get_property $pin slew_max_rise] > $slew_aim} {
    dict lappend far_sinks [sta::sta_to_db_net [get_nets -of_objects $pin]] [sta::sta_to_db_pin $pin]
  }
}
set db [ord::get_db]
set split_count 0
dict for {net iterms} $far_sinks {
  set net_name [$net getName]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set name core_clk_slew_$split_count
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $net setDoNotTouch $held
  $output setDoNotTouch 1
  $buffer setDoNotTouch 1
  dict set carried $net_name 1
  dict set carried $name 1
  puts $report "clock slew: [llength $iterms] sinks of $net_name moved to $name"
  incr split_count
}

# repair
# Cells and nets made through the database after an estimate stop the
# repair (EST-0104), so the estimate is taken again and the SPEF read over
# it again; a net that a split cut keeps its parasitics.
read_parasitics
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_iterations 300 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 40 -verbose

# Cells that the repair left alone are locked while legalizing, so only new
# and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets to route again: every net of a new, resized or moved cell, and every
# net that gained or lost a pin
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name [dict keys $carried] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched $name $net
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# global route of the whole design
# The incremental route of the changed nets did not finish in either run
# that tried it (top-eco-1, top-eco-2); in the second it spent 65 minutes
# single-threaded in its maze stage.
# The global route is called instead with the route stage's recipe
# (groute.tcl). It routes the nets without wires. From the global routes
# that is every net. From the detailed route it is only the nets whose wires
# are removed above and the new ones (6,821 nets in 9 minutes, top-eco-3),
# around the other nets' wires: there the repeater chain of fld_step into
# u_lane7 went to M2 and M3 and setup fell to -517.9 ps (signoff-top-6t).
# The detailed route (detail_route.tcl) routes every net from its guides.
source $::env(TOP_FLOW)/groute.tcl
top_global_route $reports/5_eco_congestion.rpt
estimate_parasitics -global_routing
puts $report "nets whose wires were removed: [dict size $touched]"
puts $report "after, on global-route parasitics\n[state]"
close $report
puts "eco: [exec cat $reports/5_eco.rpt]"
write_db $::env(TOP_BUILD)/5_eco_global_route.odb
