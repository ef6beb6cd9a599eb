source [file join [file dirname [info script]] flat_design.tcl]

set name gray_report
set instances [read_flat_design $name]
set corner [setting CHECK_CORNER SS]

# first synchronizer stage of each bus of partition k, whose instance is
# {lane}; the pattern matches full instance names with every divider written as /
set buses [setting CHECK_GRAY_BUSES {
  wptr {{lane}/*u_elastic_buffer/u_wptr_sync/meta*}
  rptr {{lane}/*u_elastic_buffer/u_rptr_sync/meta*}
  dsk  {*u_deskew_control/g_lane?{k}?/u_wptr_sync/meta*}
}]
set width [setting CHECK_GRAY_WIDTH 6]
set bit_limit 800.0
set spread_limit 200.0

proc plain_name {object} {
  return [string map {. /} [string map {\\/ / \\ {}} [get_full_name $object]]]
}

set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  dict set registers [plain_name $cell] $cell
}

# Each bit is found from its synchronizer, since synthesis may merge the
# launching register with an equal one (a Gray top bit with its binary bit).
# The launching register is the one startpoint behind the synchronizer's D.
set bits {}
set launched {}
foreach instance $instances {
  # u_lane3, or g_lane[3].u_lane where the top instantiates the lanes in a loop
  if {![regexp {u_lane(\d+)$} [get_full_name $instance] -> k] &&
      ![regexp {g_lane\\?\[(\d+)\\?\]} [get_full_name $instance] -> k]} {
    check_fail $name "cannot read the lane index of [get_full_name $instance]"
  }
  set lane [string map {[ \\[ ] \\] * \\* ? \\?} [plain_name $instance]]
  foreach {bus pattern} $buses {
    set pattern [string map [list \{k\} $k \{lane\} $lane] $pattern]
    set captures [lsort -dictionary [dict keys $registers $pattern]]
    if {[llength $captures] != $width} {
      check_fail $name "lane $k $bus: found [llength $captures] synchronizer registers for $pattern, expected $width"
    }
    foreach capture $captures {
      set data_pin [get_pins -of_objects [dict get $registers $capture] -filter "lib_pin_name == D"]
      if {[llength $data_pin] != 1} {
        check_fail $name "lane $k $bus: $capture has no single D pin"
      }
      set starts {}
      foreach start [get_fanin -to $data_pin -flat -startpoints_only] {
        lappend starts $start
      }
      if {[llength $starts] != 1 || ![get_property [lindex $starts 0] is_clock]} {
        check_fail $name "lane $k $bus: $capture is not fed by exactly one register ([llength $starts] startpoints)"
      }
      set clock_pin [lindex $starts 0]
      set launch [plain_name [get_cells -of_objects $clock_pin]]
      if {[dict exists $launched $launch]} {
        check_fail $name "lane $k $bus: $launch also launches [dict get $launched $launch], so the buses share a register"
      }
      dict set launched $launch "lane $k $bus"
      lappend bits [list $k $bus $launch $clock_pin $data_pin]
    }
  }
}

# A loose bound from pin to pin outranks the SDC's bound between the clocks,
# so every bit is timed with its propagated launch clock and the data delay is
# the arrival at D less the launching clock pin's own arrival. A crossing that
# the SDC makes false is not reported at all, and fails below.
foreach bit $bits {
  lassign $bit k bus launch clock_pin capture
  set_max_delay 100000 -from $clock_pin -to $capture
}
worst_slack -max

set delays {}
foreach bit $bits {
  lassign $bit k bus launch clock_pin capture
  set path [lindex [find_timing_paths -from $clock_pin -to $capture -unconstrained -path_delay max] 0]
  if {$path eq ""} {
    check_fail $name "no path from [get_full_name $clock_pin] to [get_full_name $capture]"
  }
  set delay [expr {[sta::time_sta_ui [$path data_arrival_time]] - [get_property $clock_pin arrival_max_rise]}]
  if {$delay <= 0} {
    check_fail $name "cannot measure [get_full_name $clock_pin] to [get_full_name $capture]"
  }
  dict lappend delays "$k $bus" [list $delay $launch]
}

puts "Gray buses at $corner, data delay from the launching clock pin to the first synchronizer stage, in ps"
puts [format "%-4s %-5s %5s %8s %8s %8s  %s" lane bus bits min max spread verdict]
set failed {}
dict for {key values} $delays {
  lassign $key k bus
  set sorted [lsort -real -index 0 $values]
  set fastest [lindex $sorted 0 0]
  lassign [lindex $sorted end] slowest slowest_name
  set spread [expr {$slowest - $fastest}]
  set verdict PASS
  if {$slowest > $bit_limit} {
    set verdict FAIL
    lappend failed [format "lane %s %s bit %s at %.1f ps" $k $bus $slowest_name $slowest]
  }
  if {$spread > $spread_limit} {
    set verdict FAIL
    lappend failed [format "lane %s %s spread %.1f ps" $k $bus $spread]
  }
  puts [format "%-4s %-5s %5d %8.1f %8.1f %8.1f  %s, slowest %s" \
          $k $bus [llength $values] $fastest $slowest $spread $verdict $slowest_name]
}

if {[llength $failed]} {
  check_fail $name "[join $failed {, }] at $corner (limits $bit_limit ps a bit, $spread_limit ps spread)"
}
puts "CHECK PASS $name"
