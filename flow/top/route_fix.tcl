# Repair of the detailed route's last violations on the routed database: the
# signal and clock nets that the router's violation report names lose their
# wires and are routed again on their global-route guides, around the wires
# of every other net, which stay as routed. A violation that names no signal
# or clock net (two supply shapes, say) cannot be mended here and stops the
# stage. With no violation left, the stage writes the database unchanged.
set_thread_count $::env(TOP_THREADS)
suppress_message ODB 1003
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# the routed database that the stage mends, and its router's report
set input [expr {[info exists ::env(TOP_ROUTE_FIX_INPUT)] ? $::env(TOP_ROUTE_FIX_INPUT) : "5_eco"}]
set drc_report [expr {[info exists ::env(TOP_ROUTE_FIX_DRC)] ? $::env(TOP_ROUTE_FIX_DRC) : "$reports/${input}_route_drc.rpt"}]
if {![file exists $drc_report]} {
  error "route_fix: no violation report $drc_report"
}
read_db $::env(TOP_BUILD)/$input.odb
set block [ord::get_db_block]

# The report gives each violation as a 'violation type' line, a 'srcs' line
# with the nets and instances that it involves, and a 'bbox' line.
set file [open $drc_report]
set text [read $file]
close $file
set violations 0
set nets {}
set unmendable {}
foreach line [split $text "\n"] {
  if {[string match "violation type:*" $line]} {
    incr violations
    continue
  }
  if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} continue
  set mended 0
  foreach src [regexp -all -inline {\S+} $srcs] {
    if {![regexp {^net:(.+)$} $src -> name]} continue
    # the database keeps a bus bit's name with its brackets escaped, as
    # the report gives it
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_fix: no net $name in the database, from $drc_report"
    }
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    dict set nets [$net getName] $net
    set mended 1
  }
  if {!$mended} {
    lappend unmendable [string trim $srcs]
  }
}
set srcs_lines [regexp -all -line {^\s*srcs:} $text]
if {$srcs_lines != $violations} {
  error "route_fix: $violations violations but $srcs_lines srcs lines in $drc_report"
}
if {[llength $unmendable]} {
  error "route_fix: violations with no signal or clock net: [lrange $unmendable 0 9]"
}

set report [open $reports/5_route_fix.rpt w]
puts $report "input $input, router violations $violations"
puts $report "nets routed again [dict size $nets]: [dict keys $nets]"
flush $report
# A pin without an access point stops the router with DRT-1231 when the
# routed database is read in a new session: the SE pins of scan flops on the
# scan enable nets did so for the repair on the routed top
# (eco_fix_route.tcl) and here (window_west[871]'s flop, the first try of
# this stage on top-eco-route-4's database). The wires of every scan enable
# net are therefore removed and routed on their guides, and a pin that still
# stops the router, read from the stage's own log (TOP_STAGE_LOG, which make
# gives), has its net's wire removed for another try, up to four times.
proc route_fix_remove {net} {
  if {![llength [$net getGuides]]} {
    error "route_fix: net [$net getName] has no guides"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set scan_enable_nets {}
set retried {}
if {[dict size $nets]} {
  dict for {name net} $nets {
    route_fix_remove $net
  }
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [dict exists $scan_enable_nets [$net getName]]} continue
    dict set scan_enable_nets [$net getName] 1
    route_fix_remove $net
  }
  if {![dict size $scan_enable_nets]} {
    error "route_fix: no scan enable net found"
  }
  puts $report "scan enable nets routed again [dict size $scan_enable_nets]"
  flush $report
  set stage_log [expr {[info exists ::env(TOP_STAGE_LOG)] ? $::env(TOP_STAGE_LOG) : ""}]
  set end_iter [expr {[info exists ::env(TOP_ROUTE_END_ITER)] ? $::env(TOP_ROUTE_END_ITER) : 24}]
  set_routing_layers -signal M1-M7 -clock M4-M7
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {
      detailed_route \
        -droute_end_iter $end_iter \
        -output_drc $reports/5_route_fix_drc.rpt \
        -output_maze $reports/5_route_fix_maze.log \
        -drc_report_iter_step 4 \
        -verbose 1
    } message]} break
    if {![string match *DRT-1231* $message] || $stage_log eq "" || $attempt >= 4} {
      error $message
    }
    set file [open $stage_log]
    set log [read $file]
    close $file
    set new 0
    foreach {-> pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
      if {[dict exists $retried $pin]} continue
      dict set retried $pin 1
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "route_fix: no pin $pin in the database, from DRT-1231"
      }
      route_fix_remove [$iterm getNet]
      incr new
    }
    if {!$new} {
      error "route_fix: DRT-1231 again on pins whose nets were already routed again"
    }
    puts $report "attempt [expr {$attempt + 1}]: $new nets routed again for DRT-1231"
    flush $report
  }
  set violations [drt::detailed_route_num_drvs]
}
set antenna_nets [check_antennas -report_file $reports/5_route_fix_antennas.rpt]
source $::env(TOP_FLOW)/open_nets.tcl
lassign [open_nets $block] unrouted abutted_nets
puts $report "router violations $violations"
puts $report "antenna nets $antenna_nets"
puts $report "nets joined by abutting pins $abutted_nets"
puts $report "nets without a wire [llength $unrouted]"
close $report
if {[llength $unrouted]} {
  write_db $::env(TOP_BUILD)/5_route_fix_open.odb
  error "route_fix: [llength $unrouted] nets are left unrouted: [lrange $unrouted 0 9]"
}
write_db $::env(TOP_BUILD)/5_route_fix.odb
