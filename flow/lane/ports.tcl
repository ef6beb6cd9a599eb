source [file join [file dirname [info script]] backend.tcl]

# Slew splits on the routed database, ahead of the timing ECO, and a check
# that every port has its buffer. The port buffers themselves are made at
# placement (global_place.tcl, detail_place.tcl): made here, on the routed
# database, 1,049 of them did not route (run lane-ports-1). The stage is a
# session of its own: edits made in the database after the global-route
# estimate is taken leave the resizer's parasitics inconsistent (EST-0104),
# and made before it they leave the estimate without routes (EST-0005). The
# ECO stage then repairs timing on this stage's routed and extracted
# database.
set_thread_count 1

read_db $build/14_detail_route.odb
set block [ord::get_db_block]

read_corner_libraries $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/14_detail_route.spef
}
set_wire_models
read_built_constraints $::env(LANE_SDC)

set report [open $build/reports/14_1_ports.txt w]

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

# nets that break the slew limit on the extracted parasitics
# The ECO's repair works on global-route estimates, which read about a sixth
# less slew than extraction on long nets, so it left one tap-select net of
# 62 loads 5 to 7% over the limit at every corner (signoff-lane-1 to -3).
# Such nets are found here, on the extracted parasitics.
set file $build/reports/14_1_ports_slew.rpt
report_check_types -max_slew -violators > $file
set source [open $file]
set lines [split [read $source] \n]
close $source
set slew_nets {}
foreach line $lines {
  if {![string match {*VIOLATED*} $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {$pin eq ""} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} continue
  dict set slew_nets [get_full_name $net] 1
}
set slew_nets [dict keys $slew_nets]

# ports whose net reaches logic with no buffer between: none once the
# placement has made the port buffers, which this stage checks
source [file join [file dirname [info script]] port_buffers.tcl]
set unbuffered [unbuffered_ports $block]
puts $report "unbuffered_ports [llength $unbuffered] slew_nets [llength $slew_nets]"

# placement and connections before the edits
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

# port buffers, for any port that the placement left without one
set index [insert_port_buffers $block $unbuffered]
set left [unbuffered_ports $block]
puts $report "port buffers: $index new, [llength $left] ports left unbuffered"
if {[llength $left]} {
  error "ports left unbuffered: [lmap bterm [lrange $left 0 9] { $bterm getName }]"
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
  set values [lmap load $loads { lindex $load $axis }]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set driver_low [expr {($axis == 1 ? $driver_x : $driver_y) < $middle}]
  set far {}
  foreach load $loads {
    if {([lindex $load $axis] >= $middle) == $driver_low} {
      lappend far $load
    }
  }
  if {[llength $far] < 2} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] slew_buffer_$index]
  $buffer setLocation [expr {round([mean [lmap load $far { lindex $load 1 }]])}] \
    [expr {round([mean [lmap load $far { lindex $load 2 }]])}]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block slew_net_$index]
  $inner setSigType SIGNAL
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  puts $report "slew net $name: [llength $far] of [llength $loads] loads onto slew_buffer_$index"
  incr index
}
global_connect

# The cells that were there before are locked, so that legalizing moves only
# the new buffers.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} continue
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

# every net whose pins changed is routed again
set touched {}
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
global_route -end_incremental -congestion_report_file $build/reports/14_1_ports_congestion.rpt

set_thread_count $thread_count
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/14_1_ports_drc.rpt \
  -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the port buffers"
}
puts $report "rerouted_nets [dict size $touched]"
puts $report "route_violations [drt::detailed_route_num_drvs]"
close $report

write_db $build/14_1_ports.odb
