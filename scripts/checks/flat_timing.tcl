source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] partition_exceptions.tcl]

set name flat_timing
set lane_sdc [input_file $name CHECK_LANE_SDC]
set flat_defer_false_paths 1
# every register behind a clock gate is timed in both modes
set flat_open_gates 1
set instances [read_flat_design $name]
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER SS]
lassign [apply_partition_exceptions $name $lane_sdc $instances] exception_count unmatched

lassign [missing_parasitics $name] unannotated partial
puts "parasitics: [llength $unannotated] loaded nets unannotated, [llength $partial] partly annotated"
if {[llength $unannotated] || [llength $partial]} {
  check_fail $name "parasitics missing at [lindex [concat $unannotated $partial] 0] and [expr {[llength $unannotated] + [llength $partial] - 1}] more drivers"
}

# slack in ps; a corner without a single constrained path would read INF
set failed {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  if {$worst > 1e20} {
    check_fail $name "no $check path is constrained in $mode at $corner"
  }
  set total [total_negative_slack -$side]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  set endpoint [get_full_name [$path pin]]
  set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
  puts [format "%s %s %s: WNS %.1f ps, TNS %.1f ps, worst endpoint %s %s" \
          $check $mode $corner $worst $total $endpoint $verdict]
  if {$verdict eq "FAIL"} { lappend failed "$check WNS [format %.1f $worst] ps" }
}

if {[llength $unmatched]} {
  lappend failed "[llength $unmatched] of $exception_count partition exceptions match nothing"
}

if {[info exists ::env(CHECK_REPORT)] && $::env(CHECK_REPORT) ne ""} {
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(CHECK_REPORT)
  report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $::env(CHECK_REPORT)
}

if {[llength $failed]} {
  check_fail $name "[join $failed {, }] in $mode at $corner"
}
puts "CHECK PASS $name"
