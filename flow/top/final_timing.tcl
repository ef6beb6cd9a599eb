source scripts/clock_gate_liberty.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212
set final $::env(TOP_BUILD)/6_final
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# The final database and its parasitics are read in one mode at one corner,
# as the sign-off does.
set mode $::env(TOP_REPORT_MODE)
set corner $::env(TOP_REPORT_CORNER)
foreach vt {L R SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
  # the clock gates' arcs without conditions, so that the shift mode's
  # registers behind them are clocked
  lassign [clock_gate_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib $::env(TOP_BUILD)/liberty] copy count
  if {!$count} {
    error "final_timing: no clock gate cell in the SEQ_${vt}VT Liberty"
  }
  read_liberty $copy
  file delete $copy
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
set lane_lib [dict get [dict create SS $::env(TOP_LANE_LIB) FF $::env(TOP_LANE_LIB_FAST)] $corner]
if {$lane_lib ne ""} {
  read_liberty $lane_lib
}
read_db $final.odb
read_spef $final.spef
set ::clock_tree_built 1
read_sdc constraints/warp_engine.$mode.sdc
set_propagated_clock [all_clocks]

set rpt $reports/6_final_${mode}_$corner.rpt
set report [open $rpt w]
puts $report "6_final.odb, mode $mode, corner $corner, extracted parasitics"
puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
  [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
# Neither the constraints nor the kit's Liberty set a fanout limit, and
# OpenSTA's fanout count crashes on this database, so fanout is not counted.
puts $report [format "violations: slew %d, capacitance %d, fanout not counted" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

# clock insertion and skew
# Arrivals are late, from the clock port. A partition's flops are placed
# at its pin arrival plus the core_clk insertion range that its view states.
proc arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
proc row {channel clock label values} {
  if {![llength $values]} return
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $channel [format "%-12s %-26s %6d %8.1f %8.1f %8.1f" $clock $label [llength $values] $low $high [expr {$high - $low}]]
}
proc lane_insertion {lib pin} {
  if {$lib eq ""} { return {} }
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin\")" $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set range {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {$start >= 0 && [regexp $pattern $text -> value]} {
      lappend range $value
    }
  }
  return $range
}
set lanes [get_cells -filter "ref_name == warp_lane" *]
puts $report ""
puts $report [format "%-12s %-26s %6s %8s %8s %8s" clock sinks count min max spread]
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set flops {}
  set srams {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
      lappend srams $pin
    } elseif {$master ne "warp_lane"} {
      lappend flops $pin
    }
  }
  set all [concat [arrivals $flops] [arrivals $srams]]
  row $report $name "top flops" [arrivals $flops]
  row $report $name "SRAM clock pins" [arrivals $srams]
  foreach pin_name {core_clk lane_rclk ring_clk scan_clk} {
    set pin_arrivals {}
    set lane_flops {}
    set range [lane_insertion $lane_lib $pin_name]
    foreach pin [get_pins -of_objects $lanes -filter "name == $pin_name"] {
      if {[lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] $name] < 0} continue
      set arrival [arrivals [list $pin]]
      lappend pin_arrivals $arrival
      if {[llength $range] == 2} {
        lappend lane_flops [expr {$arrival + [lindex $range 0]}] [expr {$arrival + [lindex $range 1]}]
      }
    }
    row $report $name "partition $pin_name pins" $pin_arrivals
    row $report $name "partition flops, view" $lane_flops
    set all [concat $all $lane_flops]
  }
  row $report $name "every flop and macro" $all
}

# worst paths and the window bus into the partitions
set lanes_win [get_pins -of_objects $lanes -filter "name =~ win_data*"]
puts $report "\nwindow bus into the partitions"
close $report
report_checks -through $lanes_win -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $rpt
puts "final: [exec head -20 $rpt]"
