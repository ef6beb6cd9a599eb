# Repair of the routed top on its own extraction, shift session.
# The ECO of eco_shift.tcl and eco.tcl repairs on global-route parasitics,
# and its detailed route moves the wires that those repairs were judged on.
# These sessions repair the routed database (5_eco) on the parasitics
# extracted from its wires, and their detailed route (eco_fix_route.tcl)
# routes only the nets that they change, around every other net's wires.

# libraries, with each SEQ file read from a copy in which the clock gates'
# arcs carry no condition, so that scan_en at 1 leaves the registers behind
# the gates clocked and this session repairs their hold (as eco_shift.tcl)
source scripts/clock_gate_liberty.tcl
rename read_liberty kit_read_liberty
proc read_liberty {args} {
  set path [lindex $args end]
  if {![string match *_SEQ_* [file tail $path]]} {
    return [kit_read_liberty {*}$args]
  }
  lassign [clock_gate_liberty $path $::env(TOP_BUILD)/liberty] copy count
  if {!$count} {
    error "eco_fix_shift: no clock gate cell in $path"
  }
  kit_read_liberty {*}[lreplace $args end end $copy]
  file delete $copy
}
source $::env(TOP_FLOW)/corners.tcl
rename read_liberty ""
rename kit_read_liberty read_liberty

read_db $::env(TOP_BUILD)/5_eco.odb
source $::env(TOP_FLOW)/rc.tcl
source $::env(TOP_FLOW)/eco_fix_common.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# parasitics extracted from the routed wires (eco_fix_extract.tcl), for both
# corners
eco_fix_read_parasitics $::env(TOP_BUILD)/5_eco_fix.spef
set ::clock_tree_built 1
read_sdc constraints/warp_engine.shift.sdc
set_propagated_clock [all_clocks]
eco_fix_dont_use

set before_cells [eco_fix_cells]
set before_pins [eco_fix_pins]

# scan_clk sinks
# The scan_clk port drives a chain of repeaters along the band, which taps
# the clock multiplexers of the top's core and ring trees and the eight
# partition pins where the chain passes them, each behind the delay chain
# that the ECO's shift session gave it.
set sinks {}
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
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
  error "eco_fix_shift: scan_clk reaches [llength $lane_sinks] partition pins and the cells [lmap iterm $sinks { [$iterm getInst] getName }]"
}
set chain_sinks [concat $lane_sinks [list [dict get $mux_sinks u_ring_clock_mux] [dict get $mux_sinks u_core_clock_mux]]]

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
    error "eco_fix_shift: no output gate $name/_4_"
  }
  return [[$inst findITerm Y] getNet]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e9} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "eco_fix_shift: no arrival at [llength $pins] pins from [get_full_name [lindex $pins 0]]"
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
  error "eco_fix_shift: the partition view $::env(TOP_LANE_LIB) states no scan_clk insertion"
}

# A partition's latest flops are aimed 50 ps after the top's trees, as in
# eco_shift.tcl, so that its lane_rclk flops still launch the Gray pointers
# after the top captures.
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

# the delay buffers in front of a sink, the one next to the sink first
proc chain_of {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {1} {
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match scan_clk_delay_* [$driver getName]] && ![string match scan_clk_fix_* [$driver getName]]} break
    lappend chain $driver
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Chains shorten by taking out the buffer next to the sink, whose input net
# then drives the sink, and lengthen as in eco_shift.tcl.
set removed_nets {}
proc remove_delay {iterm count} {
  global block removed_nets chain_cells
  for {set index 0} {$index < $count} {incr index} {
    set buffer [lindex [chain_of $iterm] 0]
    set input [[$buffer findITerm A] getNet]
    set output [$iterm getNet]
    set held [$input isDoNotTouch]
    $input setDoNotTouch 0
    $output setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    dict set removed_nets [$output getName] 1
    set chain_cells [lsearch -all -inline -not -exact $chain_cells $buffer]
    $buffer setDoNotTouch 0
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    $input setDoNotTouch $held
  }
}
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
    set net [$iterm getNet]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set name scan_clk_fix_$chain_count
    set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] ${name}_cell]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block $name]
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

# aims
# On the routed wires the three east partitions' pins come 100 to 250 ps
# after the aim that the ECO's shift session set on global-route
# parasitics, since the band's feed is slower on its wires than estimated
# (5_eco at SS: u_lane7 1,719.5 ps, u_lane5 1,611.3 ps, the core
# multiplexer's flops 1,465.1 ps, against an aim of 1,475.1 ps). The aim is
# now the median sink, so late sinks give up delay buffers and early ones
# take them; it stays fixed through the rounds.
set report [open $reports/5_eco_fix_shift.rpt w]
proc state {} {
  set text {}
  foreach corner {SS FF} {
    append text [format "%s: hold WNS %.1f ps TNS %.1f ps\n" $corner \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  append text [format "hold endpoints %d" [sta::endpoint_violation_count min]]
  return $text
}
puts $report "shift mode before\n[state]"
set shift_aim [eco_fix_median [lmap iterm $chain_sinks { sink_arrival $iterm }]]
puts $report [format "aim %.1f ps (median sink)" $shift_aim]
flush $report

set locked [eco_fix_lock_all]
set step 20.0
for {set round 0} {$round < 4} {incr round} {
  set changed 0
  set counts {}
  foreach iterm $chain_sinks {
    set value [sink_arrival $iterm]
    set chain [llength [chain_of $iterm]]
    set count [expr {int(round(($shift_aim - $value) / $step))}]
    if {$count < -$chain} {
      set count [expr {-$chain}]
    }
    puts $report [format "round %d: %s/%s %.1f ps against %.1f ps, chain %d, %+d buffers of %.1f ps" $round \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $value $shift_aim $chain $count $step]
    if {$count > 0} {
      add_delay $iterm $count
    } elseif {$count < 0} {
      remove_delay $iterm [expr {-$count}]
    }
    if {$count != 0} {
      dict set counts $iterm [list $count $value]
      incr changed [expr {abs($count)}]
    }
  }
  flush $report
  if {$changed == 0} break
  detailed_placement
  # cells and nets made or removed through the database after an estimate
  # stop the timer's incremental update (EST-0104): estimate and SPEF again
  eco_fix_read_parasitics $::env(TOP_BUILD)/5_eco_fix.spef
  # the step of one buffer is the median gain of the sinks changed by
  # three or more, bounded as in eco_shift.tcl
  set gains {}
  dict for {iterm entry} $counts {
    lassign $entry count value
    if {abs($count) >= 3} {
      lappend gains [expr {([sink_arrival $iterm] - $value) / $count}]
    }
  }
  if {[llength $gains]} {
    set step [expr {min(30.0, max(10.0, [eco_fix_median $gains]))}]
  }
}
eco_fix_unlock $locked
foreach inst $chain_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts $report "$chain_count delay buffers added, [dict size $removed_nets] removed"
foreach iterm $chain_sinks {
  puts $report [format "%s/%s %.1f ps against %.1f ps, chain %d" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [sink_arrival $iterm] $shift_aim [llength [chain_of $iterm]]]
}
puts $report "shift mode after the delay chains\n[state]"
flush $report

# partitions against the top, by slack
# The median aim leaves window_east's paths into u_lane6 and u_lane7 at
# -30.6 ps (SS) and -38.1 ps (FF), from the early end of the core tree into
# the partitions' latest flops, and the resizer's hold repair of them made
# no progress and then stopped on RSZ-3006 (top-eco-fix-shift-2). Each
# partition's chain is now moved, a few buffers a round, until the worst
# hold slack of the paths into the partition equals that of the paths out
# of it, whichever corner gives each.
proc worst_hold {args} {
  set path_ends [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {![llength $path_ends]} {
    return 1e9
  }
  return [get_property [lindex $path_ends 0] slack]
}
proc lane_slacks {iterm} {
  set cell [get_cells [[$iterm getInst] getName]]
  set inputs {}
  set outputs {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {core_clk lane_rclk ring_clk scan_clk}} continue
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  return [list [worst_hold -to $inputs] [worst_hold -through $outputs]]
}
set hold_step 15.0
set locked [eco_fix_lock_all]
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach iterm $lane_sinks {
    lassign [lane_slacks $iterm] into out_of
    set chain [llength [chain_of $iterm]]
    set count [expr {int(round(($into - $out_of) / 2.0 / $hold_step))}]
    set count [expr {max(-4, min(4, $count))}]
    if {$count < -$chain} {
      set count [expr {-$chain}]
    }
    puts $report [format "balance %d: %s hold into %.1f ps, out of %.1f ps, chain %d, %+d buffers" $round \
      [[$iterm getInst] getName] $into $out_of $chain $count]
    if {$count > 0} {
      add_delay $iterm $count
    } elseif {$count < 0} {
      remove_delay $iterm [expr {-$count}]
    }
    incr changed [expr {abs($count)}]
  }
  flush $report
  if {$changed == 0} break
  detailed_placement
  eco_fix_read_parasitics $::env(TOP_BUILD)/5_eco_fix.spef
}
eco_fix_unlock $locked
foreach inst $chain_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts $report "shift mode after the partitions' balance\n[state]"
flush $report

# hold in the shift mode, for what the chains leave
set hold_count [eco_fix_hold shift_hold 5.0 $hold_step $before_cells $::env(TOP_BUILD)/5_eco_fix.spef $report]
puts $report "$hold_count hold buffers"
puts $report "shift mode after hold repair\n[state]"
report_checks -path_delay min -group_path_count 5 -digits 1 -corner SS > $reports/5_eco_fix_shift_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF >> $reports/5_eco_fix_shift_paths.rpt

# nets that the functional session routes again
set touched [eco_fix_touched $before_cells $before_pins]
set list [open $::env(TOP_BUILD)/5_eco_fix_shift_nets.txt w]
puts $list [join [lsort [dict keys $touched]] \n]
close $list
puts $report "nets to route again [dict size $touched]"
close $report
puts "eco_fix_shift: [exec cat $reports/5_eco_fix_shift.rpt]"
write_db $::env(TOP_BUILD)/5_eco_fix_shift.odb
