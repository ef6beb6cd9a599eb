source [file join [file dirname [info script]] backend.tcl]

# one thread on extracted parasitics, as in the ECO
set_thread_count 1

set mode $::env(LANE_MODE)
set corner $::env(LANE_CORNER)
set database $::env(LANE_TIMED_DB)
set stem [file rootname $database]

read_db $database
read_corner_libraries $corner
read_spef $stem.spef
if {$mode eq "shift"} {
  read_built_constraints [shift_constraints]
} else {
  read_built_constraints $::env(LANE_SDC)
}

set report [open $build/reports/timing_${mode}_$corner.txt w]
puts $report "database [file tail $database]"
puts $report "mode $mode"
puts $report "corner $corner"

# slack, ps
puts $report [format "setup_wns %.1f" [sta::worst_slack -max]]
puts $report [format "setup_tns %.1f" [sta::total_negative_slack -max]]
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report [format "hold_wns %.1f" [sta::worst_slack -min]]
puts $report [format "hold_tns %.1f" [sta::total_negative_slack -min]]
puts $report "hold_violations [sta::endpoint_violation_count min]"

# electrical
# Neither the SDC nor the kit's Liberty sets a fanout limit, and the fanout
# count crashes OpenSTA without one, so only slew and load are counted.
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"

# clocks
# Insertion runs from the clock pin of the partition to the active edge
# at each register, early and late as the derates give them. Skew is the
# spread of the late arrivals.
puts $report "clock sinks insertion_min insertion_mean insertion_max skew pin_slew_max"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set roots [get_pins -of_objects [get_nets [get_full_name $source]] -filter "direction == input"]
  set early {}
  set late {}
  set slews {}
  foreach edge {rise fall} {
    set root_min [tcl::mathfunc::min {*}[lmap pin $roots { get_property $pin arrival_min_$edge }]]
    set root_max [tcl::mathfunc::min {*}[lmap pin $roots { get_property $pin arrival_max_$edge }]]
    foreach pin [all_registers -${edge}_clock $name -clock_pins -edge_triggered] {
      lappend early [expr {[get_property $pin arrival_min_$edge] - $root_min}]
      lappend late [expr {[get_property $pin arrival_max_$edge] - $root_max}]
      lappend slews [get_property $pin slew_max_$edge]
    }
  }
  if {![llength $late]} {
    puts $report "$name 0"
    continue
  }
  set late_max [tcl::mathfunc::max {*}$late]
  set late_min [tcl::mathfunc::min {*}$late]
  puts $report [format "%s %d %.1f %.1f %.1f %.1f %.1f" $name [llength $late] \
    [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
    $late_max [expr {$late_max - $late_min}] [tcl::mathfunc::max {*}$slews]]
}
close $report

# paths
set paths $build/reports/timing_${mode}_${corner}_paths.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 10 -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $paths
report_clock_skew -digits 1 >> $paths
