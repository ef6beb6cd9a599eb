set_thread_count $::env(TOP_THREADS)
suppress_message ODB 1003
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
# The stage routes the global routes of the placement (TOP_DROUTE_STAGE
# route, the default) or of the ECO (eco): the database that it reads, the
# one that it writes and its reports' prefix.
set droute_stage [expr {[info exists ::env(TOP_DROUTE_STAGE)] ? $::env(TOP_DROUTE_STAGE) : "route"}]
lassign [dict get {
  route {5_2_global_route 5_route 5_3}
  eco {5_eco_global_route 5_eco 5_eco}
} $droute_stage] droute_input droute_output droute_report

if {[info exists ::env(TOP_ROUTE_RESUME)]} {
  # The router's database from a run of this stage that the check below
  # stopped, read instead of routing again: the router repeats exactly at a
  # fixed thread count, so the database is the one that routing would give.
  read_db $::env(TOP_ROUTE_RESUME)
  set antenna_nets [check_antennas -report_file $reports/${droute_report}_antennas.rpt]
} else {
  read_db $::env(TOP_BUILD)/$droute_input.odb
  if {$droute_stage eq "eco"} {
    # The ECO's database keeps the wires of the nets that its repairs left
    # alone. Routed from them, the router's first pass had 408,579
    # violations at 10% and held 34 GB (top-eco-route-1, stopped), against
    # 1,925 from guides alone (top-droute-7), so every signal and clock net
    # is routed from its guides.
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }

  # detailed route, M1 to M7, on the guides of the global route
  # The router runs its passes 0 to TOP_ROUTE_END_ITER, 24 by default. At
  # 14 threads those took 4 h 46 min on the top (top-droute-4): the first
  # took 35 minutes, and from the eleventh on each took 7 to 14 minutes on
  # under two busy cores while the violations fell from about 600 to 54. A
  # shorter route leaves more violations, which the report states.
  set end_iter [expr {[info exists ::env(TOP_ROUTE_END_ITER)] ? $::env(TOP_ROUTE_END_ITER) : 24}]
  set_routing_layers -signal M1-M7 -clock M4-M7
  detailed_route \
    -droute_end_iter $end_iter \
    -output_drc $reports/${droute_report}_route_drc.rpt \
    -output_maze $reports/${droute_report}_route_maze.log \
    -drc_report_iter_step 8 \
    -verbose 1
  set violations [drt::detailed_route_num_drvs]
  set antenna_nets [check_antennas -report_file $reports/${droute_report}_antennas.rpt]
  set report [open $reports/${droute_report}_route.rpt w]
  puts $report "router end pass $end_iter"
  puts $report "router violations $violations"
  puts $report "antenna nets $antenna_nets"
  close $report
}
set block [ord::get_db_block]

source $::env(TOP_FLOW)/open_nets.tcl
lassign [open_nets $block] unrouted abutted_nets
set report [open $reports/${droute_report}_route.rpt a]
puts $report "nets joined by abutting pins $abutted_nets"
puts $report "nets without a wire [llength $unrouted]"
close $report
# A database with open nets is kept under another name, so that make never
# takes it for a finished stage.
if {[llength $unrouted]} {
  write_db $::env(TOP_BUILD)/${droute_output}_open.odb
  error "$droute_stage: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 9]"
}
write_db $::env(TOP_BUILD)/$droute_output.odb
