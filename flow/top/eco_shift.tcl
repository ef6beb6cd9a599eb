# libraries, with each SEQ file read from a copy in which the clock gates'
# arcs carry no condition, so that scan_en at 1 leaves the registers behind
# the gates clocked and this session repairs their hold
source scripts/clock_gate_liberty.tcl
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {![string match *_SEQ_* [file tail $path]]} {
    return [kit_read_liberty {*}$args]
  }
  lassign [clock_gate_liberty $path $::env(TOP_BUILD)/liberty] copy count
  if {!$count} {
    error "eco_shift: no clock gate cell in $path"
  }
  kit_read_liberty {*}[lreplace $args end end $copy]
  file delete $copy
}
source $::env(TOP_FLOW)/corners.tcl
rename read_liberty ""
rename kit_read_liberty read_liberty

# The ECO starts from the global routes (TOP_ECO_FROM global_route) or
# from the detailed route (route).
set eco_from $::env(TOP_ECO_FROM)
read_db $::env(TOP_BUILD)/[dict get {global_route 5_2_global_route route 5_route} $eco_from].odb
source $::env(TOP_FLOW)/rc.tcl
remove_fillers
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Clock tree buffers named after the nets they drive read as node names in
# the SPEF, where their parasitics are lost (STA-1652). They take the
# suffix _cell here, as the final stage gives it.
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

# parasitics, read for each corner; the functional session of the ECO
# reads the same files
# From the global routes, the route stage's estimates are read over
# placement estimates, so that the nets that the ECO adds are not taken as
# wireless. From the detailed route, the database is extracted here.
proc read_global_route_parasitics {} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(TOP_BUILD)/5_2_global_route_$corner.spef
  }
}
if {$eco_from eq "global_route"} {
  read_global_route_parasitics
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(TOP_BUILD)/5_route.spef
  foreach corner {SS FF} {
    file copy -force $::env(TOP_BUILD)/5_route.spef $::env(TOP_BUILD)/5_route_$corner.spef
    read_spef -corner $corner $::env(TOP_BUILD)/5_route_$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc constraints/warp_engine.shift.sdc
set_propagated_clock [all_clocks]
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# cells and pins before the ECO
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set before_cells {}
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}

# scan_clk sinks
# The scan_clk port drives a chain of repeaters along the band, which taps
# the clock multiplexers of the top's core and ring trees and the eight
# partition pins where the chain passes them.
proc is_repeater {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}
set sinks {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
set lane_sinks {}
set mux_sinks {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "warp_lane"} {
    lappend lane_sinks $iterm
  } else {
    dict set mux_sinks [file dirname [$inst getName]] $iterm
  }
}
if {[llength $lane_sinks] != 8 || [lsort [dict keys $mux_sinks]] ne {u_core_clock_mux u_ring_clock_mux}} {
  error "eco_shift: scan_clk reaches [llength $lane_sinks] partition pins and the cells [lmap iterm $sinks { [$iterm getInst] getName }]"
}

# leaves of a multiplexer, through the tree's buffers and clock gates
proc is_leaf {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match fakeram* $name] || [string match {*DFF*} $name] \
    || [string match {SDF*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]}]
}
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc leaf_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_leaf $inst]} {
        lappend pins [pin_of $iterm]
        continue
      }
      if {[[$inst getMaster] getName] eq "warp_lane"} continue
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}
proc mux_output {name} {
  global block
  set inst [$block findInst $name/_4_]
  if {$inst eq "NULL"} {
    error "eco_shift: no output gate $name/_4_"
  }
  return [[$inst findITerm Y] getNet]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
# pins that scan_clk doesn't reach in this mode have no arrival
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "eco_shift: no arrival at [llength $pins] pins from [get_full_name [lindex $pins 0]]"
  }
  return $values
}
set core_leaves [leaf_pins [mux_output u_core_clock_mux]]
set ring_leaves [leaf_pins [mux_output u_ring_clock_mux]]

# partition insertion of scan_clk, as the view states it
set liberty [open $::env(TOP_LANE_LIB)]
set text [read $liberty]
close $liberty
set start [string first {pin("scan_clk")} $text]
set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
if {$start < 0 || ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_latest]} {
  error "eco_shift: the partition view $::env(TOP_LANE_LIB) states no scan_clk insertion"
}

# aims
# In the shift mode scan_clk runs from the port at the west edge along the
# band, so the partition pins and the two clock multiplexers see it at
# different times: on the routed top of top-droute-7 at SS the core tree's
# flops at a mean of 765.9 ps, the ring tree's at 409.0 ps, and the
# partitions' latest flops at 392.2 ps (u_lane0) to 1,371.4 ps (u_lane7),
# with every crossing of the functional mode a hold path of one clock. A
# delay chain can only add delay, so every sink, the core multiplexer's
# scan_clk input too, gets a chain that brings it to the latest sink. A
# partition's latest flops are aimed 50 ps after the top's trees, so that
# its lane_rclk flops, about 60 ps earlier inside the partition, still
# launch the Gray pointers after the top captures.
set lane_lag 50.0
proc sink_arrival {iterm} {
  global core_leaves ring_leaves lane_latest lane_lag
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "warp_lane"} {
    return [expr {[get_property [pin_of $iterm] arrival_max_rise] + $lane_latest - $lane_lag}]
  }
  if {[string match u_core_clock_mux/* [$inst getName]]} {
    return [mean [arrivals $core_leaves]]
  }
  return [mean [arrivals $ring_leaves]]
}
set chain_sinks [concat $lane_sinks [list [dict get $mux_sinks u_ring_clock_mux] [dict get $mux_sinks u_core_clock_mux]]]
# The aim is the latest sink before any chain and stays fixed: a chain can
# speed the sinks after it on the feed, since its buffer's input loads the
# feed less than the pin it takes over, so an aim read again after each
# round drifts to the latest overshoot.
set shift_aim [tcl::mathfunc::max {*}[lmap iterm $chain_sinks { sink_arrival $iterm }]]
proc aim {} {
  global shift_aim
  return $shift_aim
}

# delay chains, one buffer after another in front of the sink
set chain_buffer BUFx4_ASAP7_75t_SL
set chain_count 0
set chain_cells {}
proc add_delay {iterm count} {
  global db block chain_buffer chain_count chain_cells
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[[$iterm getInst] getMaster] eq [$db findMaster warp_lane] ? [$box yMax] + [dbu 2.0] : [$box yMin]}]
  set type [[$iterm getNet] getSigType]
  for {set index 0} {$index < $count} {incr index} {
    # the tree stage's own scan_clk feed is dont_touch; the chain keeps that
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] scan_clk_delay_${chain_count}_cell]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block scan_clk_delay_$chain_count]
    $output setSigType $type
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $net setDoNotTouch $held
    $output setDoNotTouch $held
    lappend chain_cells $buffer
    incr chain_count
  }
}

# The arrivals are read again after each round, and each sink still short
# of the aim takes the buffers that the step gives (top-eco-shift-5: 296
# buffers, every sink within 1,369 to 1,385 ps of the aim of 1,375 ps).
set report [open $reports/5_eco_shift.rpt w]
proc state {} {
  set text {}
  foreach corner {SS FF} {
    append text [format "%s: hold WNS %.1f ps TNS %.1f ps, %d endpoints\n" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner] \
      [sta::endpoint_violation_count min]]
  }
  return $text
}
puts $report "shift mode before\n[state]"
flush $report
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set step 22.0
for {set round 0} {$round < 4} {incr round} {
  set target [aim]
  set added 0
  set counts {}
  foreach iterm $chain_sinks {
    set value [sink_arrival $iterm]
    set count [expr {int(round(($target - $value) / $step))}]
    puts $report [format "round %d: %s/%s %.1f ps against %.1f ps, %d buffers of %.1f ps" $round \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $value $target $count $step]
    if {$count > 0} {
      add_delay $iterm $count
      dict set counts $iterm [list $count $value]
      incr added $count
    }
  }
  flush $report
  if {$added == 0} break
  detailed_placement
  # the step of one buffer is the median gain of the sinks that took five
  # or more, whose gain the faster feed disturbs least
  set gains {}
  dict for {iterm entry} $counts {
    lassign $entry count value
    if {$count >= 5} {
      lappend gains [expr {([sink_arrival $iterm] - $value) / $count}]
    }
  }
  if {[llength $gains]} {
    set gains [lsort -real $gains]
    set step [expr {min(30.0, max(10.0, [lindex $gains [expr {[llength $gains] / 2}]]))}]
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $chain_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts $report "$chain_count delay buffers on scan_clk"
set target [aim]
foreach iterm $chain_sinks {
  puts $report [format "%s/%s %.1f ps against %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [sink_arrival $iterm] $target]
}
puts $report "shift mode after the delay chains\n[state]"

# hold in the shift mode
# What the chains leave is repaired here, with scan_en held as the mode
# holds it; the functional session repairs the functional mode after this.
# Cells and nets made through the database after an estimate stop the
# repair (EST-0104), so the estimate is taken again and the SPEF read over
# it again; a net that a chain cut keeps its global-route parasitics.
if {$eco_from eq "global_route"} {
  read_global_route_parasitics
}
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -verbose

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
puts $report "shift mode after hold repair\n[state]"
report_checks -path_delay min -group_path_count 5 -digits 1 -corner SS >> $reports/5_eco_shift_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF >> $reports/5_eco_shift_paths.rpt

# nets that the functional session routes again: every net of a new,
# resized or moved cell, and every net that gained or lost a pin
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [net_pins $net]} {
    dict set touched [$net getName] 1
  }
}
set list [open $::env(TOP_BUILD)/5_eco_shift_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts $report "nets to route again [dict size $touched]"
close $report
puts "eco_shift: [exec cat $reports/5_eco_shift.rpt]"

write_db $::env(TOP_BUILD)/5_eco_shift.odb
