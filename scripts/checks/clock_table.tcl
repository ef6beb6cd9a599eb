source [file join [file dirname [info script]] flat_design.tcl]

set name clock_table
read_flat_design $name
set mode [setting CHECK_MODE func]
set corner [setting CHECK_CORNER SS]

# insertion is counted from the clock port, so any source latency goes
unset_clock_latency -source [all_clocks]

# OpenSTA gives pin arrivals only after a full update, and crashes without one
worst_slack -max
worst_slack -min

# the specification's insertion and skew limits in ps
set limits {
  core_clk    {595 100}
  lane_rclk*  {350 80}
}

set clocked {}
set rows {}
set failed {}
set clocks {}
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} { lappend clocks [get_full_name $clock] }
}
foreach clock [lsort -dictionary $clocks] {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered]
  if {[llength $sinks] == 0} {
    lappend rows [list $clock 0 - - - - "no sinks"]
    continue
  }
  set earliest 1e30
  set latest -1e30
  foreach pin $sinks {
    set pin_name [get_full_name $pin]
    dict set clocked $pin_name 1
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq "" || $late > 1e20} {
      check_fail $name "$clock reaches $pin_name without a rising arrival"
    }
    if {$early < $earliest} { set earliest $early; set first $pin_name }
    if {$late > $latest} { set latest $late; set last $pin_name }
  }
  set skew [expr {$latest - $earliest}]

  set verdict "no limit"
  foreach {pattern limit} $limits {
    if {![string match $pattern $clock]} continue
    lassign $limit insertion_limit skew_limit
    set verdict PASS
    if {$latest > $insertion_limit} {
      set verdict FAIL
      lappend failed [format "%s insertion %.1f ps over %d" $clock $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      set verdict FAIL
      lappend failed [format "%s skew %.1f ps over %d" $clock $skew $skew_limit]
    }
    set verdict "$verdict ($insertion_limit / $skew_limit)"
    break
  }
  lappend rows [list $clock [llength $sinks] [format %.1f $earliest] [format %.1f $latest] [format %.1f $skew] \
                  "$first / $last" $verdict]
}

puts "clock insertion and skew at $corner, mode $mode, in ps"
puts [format "%-12s %7s %8s %8s %8s  %s" clock sinks min max skew verdict]
foreach row $rows {
  lassign $row clock count earliest latest skew ends verdict
  puts [format "%-12s %7s %8s %8s %8s  %s" $clock $count $earliest $latest $skew $verdict]
}
foreach row $rows {
  lassign $row clock count earliest latest skew ends verdict
  if {$count > 0} { puts "  $clock earliest / latest sink: $ends" }
}

# In the functional mode every register must be on some clock. In the shift
# mode a clock gate with its test enable held at 1 passes no rising edge in
# OpenSTA, so the registers behind gates are counted but not judged there.
set orphans {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {![dict exists $clocked [get_full_name $pin]]} { lappend orphans [get_full_name $pin] }
}
if {[llength $orphans]} {
  puts "[llength $orphans] register clock pins are reached by no clock, first [lindex $orphans 0]"
  if {$mode ne "shift"} {
    lappend failed "[llength $orphans] register clock pins without a clock"
  }
}

if {[llength $failed]} {
  check_fail $name "[join $failed {, }] at $corner"
}
puts "CHECK PASS $name"
