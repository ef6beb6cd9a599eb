source [file join [file dirname [info script]] backend.tcl]

# Timing on extracted parasitics crashed OpenSTA in two of four sessions
# with four threads (ORD-2018 or a segmentation fault), so analysis and
# repair run on one thread and only routing on four.
set_thread_count 1

# The ECO starts from the port stage, or with LANE_ECO_INPUT set, from
# another routed stage of the same flow.
set eco_input [expr {[info exists ::env(LANE_ECO_INPUT)] ? $::env(LANE_ECO_INPUT) : "14_1_ports"}]
read_db $build/$eco_input.odb
set block [ord::get_db_block]

read_corner_libraries $repair_corners
foreach corner $repair_corners {
  read_spef -corner $corner $build/$eco_input.spef
}
set_wire_models
read_built_constraints $::env(LANE_SDC)
set_repair_cells

proc violation_counts {} {
  return [list \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

# The slacks are taken first. A violation count asked for before any
# timing update crashes OpenSTA.
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set before [violation_counts]
set report [open $build/reports/15_eco.txt w]
puts $report "before $before [format {setup_wns %.1f hold_wns %.1f} $setup_wns $hold_wns]"

set open_clock_pins 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    incr open_clock_pins
  }
}
puts $report "open_clock_pins $open_clock_pins"
set pending [expr {$setup_wns < 0 || $hold_wns < $eco_hold_margin || $open_clock_pins}]
foreach kind {slew capacitance} {
  incr pending [dict get $before $kind]
}
if {!$pending} {
  puts $report "no change"
  close $report
  write_db $build/15_eco.odb
  exit
}

# placement and connections before the repair
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

# clock gate input
# The tree builder leaves the clock input of the right eye's coefficient
# gate without a net, which stops the clock of its 46 registers. The gate
# is joined to the leaf of its twin, the left eye's gate, one row below it.
set open_gate [$block findInst u_lane_datapath/u_coef_store/u_right_clock_gate/u_icg]
set twin_gate [$block findInst u_lane_datapath/u_coef_store/u_left_clock_gate/u_icg]
set open_pin [$open_gate findITerm CLK]
if {[$open_pin getNet] eq "NULL"} {
  $open_pin connect [[$twin_gate findITerm CLK] getNet]
}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] eq "NULL"} {
    error "[$inst getName]/CLK has no net"
  }
}

# repair
# After read_spef the resizer has no parasitics of its own, so it took every
# net that it changed as bare of wire (EST-0027) and could build no buffer
# tree for any driver (RSZ-0075). It is given the global routes instead.
# These read about a sixth of the slew short of the extraction in the tap
# select, and some window paths more than 15 ps of setup short, so the
# repair keeps 30 ps in hand. With 15 ps it left one window path 1.9 ps
# short (lane-final-6); with 30 ps it resized 173 cells and left another
# 1.8 ps short, whose estimate is kinder still (lane-final-9). A first pass
# that only sized cells on the extracted parasitics stopped OpenROAD with a
# segmentation fault in the resizer's cell swap (lane-final-8).
set eco_slew_margin 20
set eco_setup_margin 30
estimate_parasitics -global_routing
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
# Buffer removal is off here, since it may take out a port buffer.
# The window inputs are read kindest of all: with 30 ps in hand the repair
# left win_data[823] 1.8 ps short on the extracted parasitics (lane-final-9).
# For the setup repair alone their budget is taken 30 ps tighter than the
# SDC's, and the SDC's is set back before the hold repair and the reports.
set window_budget 550
if {![regexp "max $window_budget \\\[get_ports win_data\\*\\\]" [exec cat $::env(LANE_SDC)]]} {
  error "eco: the SDC no longer bounds win_data* at $window_budget ps"
}
# The repair's closing swap of every cell on its critical paths to the
# fastest threshold is skipped: with the tighter window budget it turned
# 2,285 cells to SLVT (33.1% of the partition) to win the last 2 ps.
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max [expr {$window_budget + 30}] [get_ports win_data*]
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $setup_iterations -skip_buffer_removal \
  -skip_crit_vt_swap -verbose
set_input_delay {*}$core_outside -max $window_budget [get_ports win_data*]
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit -verbose

# Cells that the repair left alone are locked, so that legalizing moves
# only new and resized cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $placed $name] || [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left $placement_padding -right $placement_padding
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net whose cells changed, moved or lost or gained a pin is routed
# again, clock nets too.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build/reports/15_eco_congestion.rpt

set_thread_count $thread_count
detailed_route \
  -droute_end_iter $route_iterations \
  -output_drc $build/reports/15_eco_drc.rpt \
  -verbose 1
if {![design_is_routed -verbose]} {
  error "nets are left unrouted after the ECO"
}

puts $report "rerouted_nets [dict size $touched]"
puts $report "route_violations [drt::detailed_route_num_drvs]"
close $report

write_db $build/15_eco.odb
