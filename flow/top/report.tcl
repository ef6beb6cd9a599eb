source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/3_2_place.odb
source $::env(TOP_FLOW)/rc.tcl
read_sdc constraints/warp_engine.func.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

proc lane_inst {lane} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "warp_lane"} continue
    if {[regexp "u_lane$lane\$" [$inst getName]] || [regexp "g_lane\\\\?\\\[$lane\\\\?\\\]\\.u_lane\$" [$inst getName]]} { return $inst }
  }
  error "report: no partition for lane $lane"
}

# timing at the slow corner
set out [open $reports/timing_ss.rpt w]
puts $out "cells [llength [$block getInsts]], lane views [expr {$::env(TOP_LANE_LIB) eq "" ? "LEF estimate without Liberty" : $::env(TOP_LANE_LIB)}]"
close $out
report_tns >> $reports/timing_ss.rpt
report_wns >> $reports/timing_ss.rpt
report_worst_slack -max >> $reports/timing_ss.rpt
report_worst_slack -min >> $reports/timing_ss.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical_ss.rpt
report_checks -path_delay max -group_path_count 10 -format end >> $reports/timing_ss.rpt
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} >> $reports/timing_ss.rpt
puts "report: [exec head -6 $reports/timing_ss.rpt]"

# window bus, cycle 1: bank macros to the window register in the band
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
set window [get_cells -hierarchical -filter "ref_name =~ SDFH*" u_bank_array/win_data*]
report_checks -from $banks -to $window -path_delay max -format full_clock_expanded \
  > $reports/window_cycle1.rpt

# window bus, cycle 2: window register to its west and east copies
set copies [get_cells -filter "ref_name =~ SDFH*" window_*]
report_checks -from $window -to $copies -path_delay max -format full_clock_expanded \
  > $reports/window_cycle2.rpt

# window bus, cycle 3: each copy to the pins of its far and its near
# partitions; the partition's own path from the pin is in its view, else the
# pins are made endpoints here to read the arrival
set out [open $reports/window_cycle3.rpt w]
close $out
foreach lane {0 3 4 7} {
  set pins [get_pins -of_objects [get_cells [[lane_inst $lane] getName]] -filter "name =~ win_data*"]
  if {$::env(TOP_LANE_LIB) eq ""} {
    set_max_delay 1000 -from $copies -to $pins
  }
  report_checks -from $copies -to $pins -path_delay max -format full_clock_expanded >> $reports/window_cycle3.rpt
}

# Gray write-pointer copies: each partition pin to deskew control's first stage
set out [open $reports/gray_placement.rpt w]
puts $out [format "%-6s %-8s %10s %10s %10s" lane bits worst_ps best_ps spread_ps]
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [lane_inst $lane]
  set pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name =~ dsk_wptr_gray*"]
  if {$::env(TOP_LANE_LIB) eq ""} {
    set_input_delay 0 -clock lane_rclk_$lane $pins
  }
  set delays {}
  foreach pin $pins {
    set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
    if {$path eq ""} { error "report: no path through [get_full_name $pin]" }
    lappend delays [expr {[sta::time_sta_ui [$path data_arrival_time]]}]
  }
  set worst [tcl::mathfunc::max {*}$delays]
  set best [tcl::mathfunc::min {*}$delays]
  puts $out [format "%-6d %-8d %10.1f %10.1f %10.1f" $lane [llength $delays] $worst $best [expr {$worst - $best}]]
}
close $out
puts "report: [exec cat $reports/gray_placement.rpt]"

# core_clk trunk: buffers every 150 um on a path from the port to the farthest
# partition's clock pin, timed with the wire model of M7
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set target [[lane_inst 7] findITerm core_clk]
set target_box [$target getBBox]
set x0 [ord::dbu_to_microns [$port_box xMin]]
set y0 [ord::dbu_to_microns [$port_box yMin]]
set x1 [ord::dbu_to_microns [$target_box xMin]]
set y1 [ord::dbu_to_microns [$target_box yMin]]
set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
set stages [expr {int(ceil($length / 150.0))}]
set clock_net [$port getNet]
$target disconnect
set previous $clock_net
for {set stage 1} {$stage <= $stages} {incr stage} {
  set distance [expr {$length * $stage / ($stages + 1.0)}]
  set across [expr {min($distance, abs($x1 - $x0))}]
  set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $across}]
  set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $across)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] trunk_estimate_$stage]
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block trunk_estimate_$stage]
  [$buffer findITerm Y] connect $previous
}
$target connect $previous
set_wire_rc -clock -layer M7
set_propagated_clock [get_clocks core_clk]
estimate_parasitics -placement
set out [open $reports/trunk_estimate.rpt w]
puts $out "core_clk port ($x0, $y0) to [$target getInst] core_clk ($x1, $y1): $length um, $stages BUFx12f_ASAP7_75t_SL, wire model M7"
close $out
# the port's own net also reaches the other partitions and the top's clock
# multiplexer, so the trunk is read from the first buffer's input onwards
sta::redirect_file_append_begin $reports/trunk_estimate.rpt
report_arrival [get_pins trunk_estimate_1/A]
report_arrival [get_pins -of_objects [get_cells [[lane_inst 7] getName]] -filter "name == core_clk"]
sta::redirect_file_end
puts "report: [exec cat $reports/trunk_estimate.rpt]"
