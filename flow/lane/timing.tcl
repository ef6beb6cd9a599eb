source [file join [file dirname [info script]] setup.tcl]

read_db $build/9_detail_place.odb
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $build/reports/timing_ss.rpt w]

# summary
puts $report [format "wns %.1f" [sta::worst_slack -max]]
puts $report [format "tns %.1f" [sta::total_negative_slack -max]]
puts $report [format "worst_hold %.1f" [sta::worst_slack -min]]
puts $report "setup_violations [sta::endpoint_violation_count max]"
puts $report "hold_violations [sta::endpoint_violation_count min]"
puts $report "slew_violations [sta::max_slew_violation_count]"
puts $report "capacitance_violations [sta::max_capacitance_violation_count]"

# cells by threshold flavor, taps and fill aside
set counts {}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} continue
  regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
  dict incr counts $flavor
  incr total
}
puts $report "cells $total"
dict for {flavor count} $counts {
  puts $report [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report

# worst endpoint of each unit
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set unit [join [lrange [split $pin /] 0 end-2] /]
  if {$unit eq ""} {
    set unit (ports)
  }
  if {![dict exists $worst $unit]} {
    dict set worst $unit [list [get_property $path slack] $pin [get_full_name [get_property $path startpoint]]]
  }
}
set report [open $build/reports/timing_ss.rpt a]
puts $report "\nworst endpoint by unit (slack ps, endpoint, startpoint)"
dict for {unit entry} $worst {
  lassign $entry slack pin start
  puts $report [format "%-50s %8.1f  %s  from %s" $unit $slack $pin $start]
}
close $report

# Gray buses, each bit from its launching edge (ideal clocks)
set report [open $build/reports/timing_ss.rpt a]
puts $report "\ngray bus arrivals (ps): latest bit, earliest bit, spread"
foreach {bus pins} [list \
    write_pointer [get_pins u_lane_link/u_elastic_buffer/u_wptr_sync/meta*/D] \
    read_pointer [get_pins u_lane_link/u_elastic_buffer/u_rptr_sync/meta*/D] \
    dsk_wptr_gray [get_ports dsk_wptr_gray*]] {
  set arrivals [lmap pin $pins {
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    get_property [lindex [get_property $path points] end] arrival
  }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  puts $report [format "%-14s %7.1f %7.1f %7.1f" $bus $latest $earliest [expr {$latest - $earliest}]]
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $build/reports/timing_ss.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 >> $build/reports/timing_ss.rpt
