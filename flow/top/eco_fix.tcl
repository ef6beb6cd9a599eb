# Repair of the routed top on its own extraction, functional session (after
# eco_fix_shift.tcl): slew, setup and hold. The wires of the nets that it
# changes are removed, and eco_fix_groute.tcl routes them globally; the
# wires of every other net stay as routed.
source $::env(TOP_FLOW)/corners.tcl

read_db $::env(TOP_BUILD)/5_eco_fix_shift.odb
source $::env(TOP_FLOW)/rc.tcl
source $::env(TOP_FLOW)/eco_fix_common.tcl
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set spef $::env(TOP_BUILD)/5_eco_fix.spef

set ::clock_tree_built 1
read_sdc constraints/warp_engine.func.sdc
# The scan enable is left free while repairing, so that the shift paths get
# their hold repair too (as eco.tcl).
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
eco_fix_dont_use

# With TOP_ECO_FIX_SETUP=0 the session repairs hold alone: only the shift
# session's nets are estimated, slew and setup are not repaired, and only the
# nets that the two sessions change are routed again. A detailed route of
# the 6,683 nets of the whole repair around the other nets' wires counted
# 1,966,869 violations at 20% of its first pass (top-eco-fix-route-2), most
# of its nets long ones through the strip north of the partitions.
set setup_repair [expr {[info exists ::env(TOP_ECO_FIX_SETUP)] ? $::env(TOP_ECO_FIX_SETUP) : 1}]

# the estimate, scaled to the extraction
lassign [eco_fix_calibrate $spef 60.0] calibration calibration_nets
# the routed database's extraction, on which the shift session's changed
# nets still carry their old wires; they are among the nets left out below
eco_fix_read_parasitics $spef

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
set report [open $reports/5_eco_fix.rpt w]
puts $report [format "signal wire capacitance of the estimate scaled by %.3f (%d nets over 60 um)" $calibration $calibration_nets]
puts $report "before, on the extraction\n[state]"
flush $report

# nets that the repair judges on placement estimates
# The resizer rebuffers a net on an estimate of its wire, so a routed net
# whose extracted parasitics break the slew or capacitance limit is not
# repaired while they annotate it: 1,574 such pins stayed in a probe on
# global-route parasitics (top-eco-probe-1), the last leg of the fld_step
# broadcast into u_lane7 among them. Those nets, the nets of every path
# with less than the setup margin at SS, and the shift session's changed
# nets are left out of the parasitics read below, are estimated from
# placement, and are routed again.
set margin [expr {[info exists ::env(TOP_ECO_FIX_SETUP_MARGIN)] ? $::env(TOP_ECO_FIX_SETUP_MARGIN) : 10.0}]
set estimated {}
set list [open $::env(TOP_BUILD)/5_eco_fix_shift_nets.txt]
foreach name [split [string trim [read $list]] \n] {
  if {$name ne ""} {
    dict set estimated $name shift
  }
}
close $list
set shift_nets [dict size $estimated]
set shift_names [dict keys $estimated]
# Names are taken from the database, which escapes the brackets of a net
# named after a bus bit (window_west\[410\]) as SPEF does; the SPEF filter
# compares names with the escapes taken out.
proc net_of_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "eco_fix: no pin $name in a limit report"
  }
  return [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName]
}
set limit_pins 0
set setup_paths 0
if {$setup_repair} {
  set limits $reports/5_eco_fix_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $limits
  set file [open $limits]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(\S+)\s+-?[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      set net [net_of_pin $pin]
      if {![dict exists $estimated $net]} {
        dict set estimated $net limit
      }
      incr limit_pins
    }
  }
  close $file
  set limit_count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$limit_count > 0 && $limit_pins == 0} {
    error "eco_fix: no violator read from $limits, against $limit_count slew and capacitance violations"
  }
  foreach path_end [find_timing_paths -path_delay max -corner SS -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    incr setup_paths
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {$pin eq ""} continue
      set direction [get_property $pin direction]
      if {$direction ne "output"} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [[sta::sta_to_db_net $net] getName]
      if {![dict exists $estimated $name]} {
        dict set estimated $name setup
      }
    }
  }
}
# clock nets keep their parasitics: the tree is not repaired here
set unknown 0
foreach name [dict keys $estimated] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr unknown
  }
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    dict unset estimated $name
  }
}
if {$unknown} {
  error "eco_fix: $unknown of the nets to estimate are not in the database"
}
set counts {}
dict for {name why} $estimated {
  dict incr counts $why
}
puts $report "left to estimates: [dict size $estimated] nets ($counts), from $shift_nets nets of the shift session, $limit_pins limit pins and $setup_paths paths under $margin ps at SS"
flush $report

# the extraction without those nets
set kept $::env(TOP_BUILD)/5_eco_fix_kept.spef
proc write_kept {names} {
  global spef kept
  set file [open $::env(TOP_BUILD)/5_eco_fix_estimated.txt w]
  puts $file [join [lsort $names] \n]
  close $file
  exec python3 scripts/spef_drop_nets.py $spef $::env(TOP_BUILD)/5_eco_fix_estimated.txt $kept >@ stdout 2>@ stderr
}
write_kept [dict keys $estimated]
eco_fix_read_parasitics $kept
puts $report "on the extraction, those nets estimated\n[state]"
flush $report

set before_cells [eco_fix_cells]
set before_pins [eco_fix_pins]

# repair
if {$setup_repair} {
  repair_design -slew_margin 10 -cap_margin 10
  puts $report "after repair_design\n[state]"
  flush $report
  # The shift session's hold buffers are kept: this session does not time
  # the shift mode.
  repair_timing -setup -setup_margin $margin -max_iterations 300 -skip_buffer_removal -verbose
  eco_fix_legalize $before_cells
  # the nets that the repairs changed are estimated from here on too
  write_kept [concat [dict keys $estimated] [dict keys [eco_fix_touched $before_cells $before_pins]]]
  eco_fix_read_parasitics $kept
  puts $report "after setup repair and legalizing\n[state]"
  flush $report
} else {
  puts $report "slew and setup not repaired (TOP_ECO_FIX_SETUP=0)"
}
set hold_count [eco_fix_hold func_hold 5.0 10.0 $before_cells $kept $report]
puts $report "after hold repair ($hold_count buffers)\n[state]"
flush $report
report_checks -path_delay max -group_path_count 5 -digits 1 -corner SS > $reports/5_eco_fix_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 -corner FF >> $reports/5_eco_fix_paths.rpt

# nets to route: this session's changed nets, the shift session's, and the
# estimated ones
# The shift session's clock nets keep their parasitics above but not their
# wires: a chain buffer that it put in front of a sink leaves the net before
# it with a wire to that sink's pin. Kept, that wire gave LVS a short and an
# open at the core multiplexer's scan_clk chain (signoff-top-9l).
set touched [eco_fix_touched $before_cells $before_pins]
foreach name [concat [dict keys $estimated] $shift_names] {
  dict set touched $name 1
}
set routed {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed $net
}
puts $report "nets whose wires were removed: [llength $routed]"

close $report
puts "eco_fix: [exec cat $reports/5_eco_fix.rpt]"
write_db $::env(TOP_BUILD)/5_eco_fix_repair.odb
