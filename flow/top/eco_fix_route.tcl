# Detailed route of the repair on the routed top (eco_fix.tcl): the nets
# that it changed, on the guides that it gave them, around the wires of
# every other net, which stay as routed.
set_thread_count $::env(TOP_THREADS)
suppress_message ODB 1003
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

read_db $::env(TOP_BUILD)/5_eco_fix_global_route.odb
set block [ord::get_db_block]
set end_iter [expr {[info exists ::env(TOP_ROUTE_END_ITER)] ? $::env(TOP_ROUTE_END_ITER) : 24}]
set_routing_layers -signal M1-M7 -clock M4-M7

# A pin that the changed cells leave without an access point stops the
# router with DRT-1231 (u_window_scheduler/s3_column_max\[6\]$_DFF_P_/SE, a
# net that the repair did not change, after 12 minutes of the first pass,
# top-eco-fix-route-5; computing pin access first and routing anew the
# 12,879 nets that it gave a pin without a preferred access point did not
# prevent it, top-eco-fix-route-6). The stage then reads the pins named in
# its own log (TOP_STAGE_LOG, which make gives), removes their nets' wires
# and routes again, up to four times.
set stage_log [expr {[info exists ::env(TOP_STAGE_LOG)] ? $::env(TOP_STAGE_LOG) : ""}]
# Both pins that have stopped the router so were SE pins of scan flops on
# the scan enable nets, which the repair did not change: the one above, and
# u_window_scheduler/row_v\[10\]$_SDFFE_PN0P_/SE in the third pass of the
# second attempt of top-eco-fix-route-8, after the net of the first had been
# routed anew and had passed. The wires of all scan enable nets are
# therefore removed before the first attempt, and they are routed on their
# guides; the retries stay for any other pin.
set scan_enable_nets {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set net [$iterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [dict exists $scan_enable_nets [$net getName]]} continue
  dict set scan_enable_nets [$net getName] 1
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength [$net getGuides]]} {
    error "eco_fix_route: scan enable net [$net getName] has no guides"
  }
}
if {![dict size $scan_enable_nets]} {
  error "eco_fix_route: no scan enable net found"
}
puts "eco_fix_route: [dict size $scan_enable_nets] scan enable nets routed anew"
set retried {}
for {set attempt 0} {1} {incr attempt} {
  if {![catch {
    detailed_route \
      -droute_end_iter $end_iter \
      -output_drc $reports/5_eco_fix_route_drc.rpt \
      -output_maze $reports/5_eco_fix_route_maze.log \
      -drc_report_iter_step 4 \
      -verbose 1
  } message]} break
  if {![string match *DRT-1231* $message] || $stage_log eq "" || $attempt >= 4} {
    error $message
  }
  set file [open $stage_log]
  set text [read $file]
  close $file
  set new 0
  foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    if {[dict exists $retried $pin]} continue
    dict set retried $pin 1
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "eco_fix_route: no pin $pin in the database, from DRT-1231"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr new
  }
  if {!$new} {
    error "eco_fix_route: DRT-1231 again on pins whose nets were already routed anew"
  }
  puts "eco_fix_route: attempt [expr {$attempt + 1}], $new nets routed anew for DRT-1231"
}
set violations [drt::detailed_route_num_drvs]
set antenna_nets [check_antennas -report_file $reports/5_eco_fix_antennas.rpt]

source $::env(TOP_FLOW)/open_nets.tcl
lassign [open_nets $block] unrouted abutted_nets
set report [open $reports/5_eco_fix_route.rpt w]
puts $report "scan enable nets routed anew [dict size $scan_enable_nets]"
puts $report "nets routed anew for DRT-1231 [dict size $retried]: [dict keys $retried]"
puts $report "router end pass $end_iter"
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
puts $report "nets joined by abutting pins $abutted_nets"
puts $report "nets without a wire [llength $unrouted]"
close $report
# A database with open nets is kept under another name, so that make never
# takes it for a finished stage.
if {[llength $unrouted]} {
  write_db $::env(TOP_BUILD)/5_eco_fix_open.odb
  error "eco_fix_route: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 9]"
}
write_db $::env(TOP_BUILD)/5_eco_fix.odb
