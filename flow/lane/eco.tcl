source [file join [file dirname [info script]] backend.tcl]

# Timing on extracted parasitics crashed OpenSTA in two of four sessions
# with four threads (ORD-2018 or a segmentation fault), so analysis and
# repair run on one thread and only routing on four.
set_thread_count 1

read_db $build/14_detail_route.odb
set block [ord::get_db_block]

read_corner_libraries $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/14_detail_route.spef
}
set_wire_models
read_built_constraints $::env(LANE_SDC)
set_repair_cells

# nets that break the slew limit on the extracted parasitics
# The repair below works on global-route estimates, which read about a sixth
# less slew than extraction on long nets, so it left one tap-select net of
# 62 loads 5 to 7% over the limit at every corner (signoff-lane-1 to -3).
# Such nets are found here, on the extracted parasitics, and their far loads
# are split off onto a buffer of their own before the repair.
proc slew_violator_nets {} {
  set nets {}
  foreach line [split [report_check_types -max_slew -violators] \n] {
    if {![string match {*VIOLATED*} $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}
set slew_nets [slew_violator_nets]

proc violation_counts {} {
  return [list \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# The slacks are taken first. A violation count asked for before any
# timing update crashes OpenSTA.
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set before [violation_counts]
set report [open $build/reports/15_eco.txt w]
puts $report "before $before [format {setup_wns %.1f hold_wns %.1f} $setup_wns $hold_wns]"

set open_clock_pins 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    incr open_clock_pins
  }
}
puts $report "open_clock_pins $open_clock_pins"
# ports whose net reaches logic with no buffer between
# Every digital port gets a buffer of its own next to its pin, so that the
# partition's ports see one known load or driver. Clock ports are left to the
# trees, whose root buffers stand next to their pins.
set clock_ports {core_clk lane_rclk ring_clk scan_clk}
proc unbuffered_ports {} {
  global block clock_ports
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {SIGNAL}} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[string match BUF* [$master getName]]} continue
    }
    lappend ports $bterm
  }
  return $ports
}
set unbuffered [unbuffered_ports]
puts $report "unbuffered_ports [llength $unbuffered] slew_nets [llength $slew_nets]"

set pending [expr {$setup_wns < 0 || $hold_wns < $eco_hold_margin || $open_clock_pins || [llength $unbuffered] || [llength $slew_nets]}]
foreach kind {slew capacitance} {
  incr pending [dict get $before $kind]
}
if {!$pending} {
  puts $report "no change"
  close $report
  write_db $build/15_eco.odb
  exit
}

# placement and connections before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

# clock gate input
# The tree builder leaves the clock input of the right eye's coefficient
# gate without a net, which stops the clock of its 46 registers. The gate
# is joined to the leaf of its twin, the left eye's gate, one row below it.
set open_gate [$block findInst u_lane_datapath/u_coef_store/u_right_clock_gate/u_icg]
set twin_gate [$block findInst u_lane_datapath/u_coef_store/u_left_clock_gate/u_icg]
set open_pin [$open_gate findITerm CLK]
if {[$open_pin getNet] eq "NULL"} {
  $open_pin connect [[$twin_gate findITerm CLK] getNet]
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName]/CLK has no net"
  }
}

# port buffers
# buffer_ports skips the inputs under case analysis (scan_mode, scan_en) and
# ports with no net to a cell, so the ports left over get a buffer each by
# insert_buffer, at the pin.
set port_buffer BUFx4_ASAP7_75t_L
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set index 0
foreach bterm [unbuffered_ports] {
  set box [$bterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] -location [list $x $y] \
    -buffer_name eco_port_buffer_$index -net_name eco_port_net_$index
  incr index
}
# The new buffers are placed at their pins; legalizing below moves them to
# the nearest free sites.
set port_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]]} continue
  incr port_buffers
  if {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER}} continue
  set where {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set where [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {$where eq ""} {
    error "port buffer [$inst getName] has no port"
  }
  $inst setLocation {*}$where
  $inst setPlacementStatus PLACED
}
set unbuffered [unbuffered_ports]
puts $report "port buffers: $port_buffers new, [llength $unbuffered] ports left unbuffered"
if {[llength $unbuffered]} {
  error "ports left unbuffered: [lmap bterm [lrange $unbuffered 0 9] { $bterm getName }]"
}

# slew nets: the loads of each net are halved along the longer side of their
# box, and the half farther from the driver goes onto a new buffer at its
# middle
set index 0
foreach name $slew_nets {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [iterm_xy $driver] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    lassign [iterm_xy $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set middle [expr {([tcl::mathfunc::max {*}[lmap load $loads { lindex $load $axis }]] + \
    [tcl::mathfunc::min {*}[lmap load $loads { lindex $load $axis }]]) / 2}]
  set near_driver [expr {($axis == 1 ? $driver_x : $driver_y) < $middle}]
  set far {}
  foreach load $loads {
    if {([lindex $load $axis] >= $middle) == $near_driver} {
      lappend far $load
    }
  }
  if {[llength $far] < 2} continue
  set far_x [ord::dbu_to_microns [expr {round([mean [lmap load $far { lindex $load 1 }]])}]]
  set far_y [ord::dbu_to_microns [expr {round([mean [lmap load $far { lindex $load 2 }]])}]]
  set pins [lmap load $far { get_pins [[[lindex $load 0] getInst] getName]/[[[lindex $load 0] getMTerm] getName] }]
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [get_nets $name] -load_pins $pins -location [list $far_x $far_y] \
    -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
  puts $report "slew net $name: [llength $far] of [llength $loads] loads onto eco_slew_buffer_$index"
  incr index
}

# repair
# After read_spef the resizer has no parasitics of its own, so it took every
# net that it changed as bare of wire (EST-0027) and could build no buffer
# tree for any driver (RSZ-0075). It is given the global routes instead.
# These read about 5 ps of setup and a sixth of the slew short of the
# extraction in the tap select, so the repair keeps that much in hand.
set eco_slew_margin 20
set eco_setup_margin 15
estimate_parasitics -global_routing
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $setup_iterations -verbose
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit -verbose

# Cells that the repair left alone are locked, so that legalizing moves
# only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose cells changed, moved or lost or gained a pin is routed
# again, clock nets too.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/15_eco_congestion.rpt

set_thread_count $thread_count
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/15_eco_drc.rpt \
  -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO"
}

puts $report "rerouted_nets [dict size $touched]"
puts $report "route_violations [drt::detailed_route_num_drvs]"
close $report

write_db $build/15_eco.odb
