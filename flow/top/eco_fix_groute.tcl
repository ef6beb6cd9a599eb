# Global routes of the nets that the repair on the routed top changed
# (eco_fix.tcl), for the detailed route around the other nets' wires
# (eco_fix_route.tcl).
# Guides of each changed net's bounding box, on M4 to M7 for a net over
# 30 um across, left the detailed router's first pass under 10% after 31
# minutes at 12 threads (top-eco-fix-route-1, stopped), since every band
# worker then held thousands of wide guides; the incremental global route
# reroutes other nets for the overflow that the routed top keeps north of the
# partitions, on one thread (top-eco-fix-probe-1, top-eco-1, top-eco-2). The
# global route here routes the nets without wires in full around the wires
# of the others (as in top-eco-3), and every other net keeps the guides that
# its wires were routed on.
source $::env(TOP_FLOW)/corners.tcl
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

read_db $::env(TOP_BUILD)/5_eco_fix_repair.odb
source $::env(TOP_FLOW)/rc.tcl
source $::env(TOP_FLOW)/open_nets.tcl
source $::env(TOP_FLOW)/groute.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

# the nets to route, and the guides of the others
set to_route {}
set kept {}
set kept_guides 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    if {[abutted $net]} continue
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    lappend to_route $net
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  dict set kept [$net getName] $guides
  incr kept_guides [llength $guides]
}
set report [open $reports/5_eco_fix_groute.rpt w]
puts $report "nets to route [llength $to_route]; [dict size $kept] routed nets keep $kept_guides guides"
flush $report

top_global_route $reports/5_eco_fix_congestion.rpt

# every net without wires has guides now, and every other net has its own
set unguided {}
foreach net $to_route {
  if {![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco_fix_groute: [llength $unguided] nets without guides: [lrange $unguided 0 9]"
}
set tech [ord::get_db_tech]
set restored 0
dict for {name guides} $kept {
  set net [$block findNet $name]
  set now {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend now [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[lsort $now] eq [lsort $guides]} continue
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $guides {
    lassign $entry layer via x0 y0 x1 y1 congested jumper connected
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
  incr restored
}
puts $report "routed nets whose guides the global route changed and which were given theirs back: $restored"
close $report
puts "eco_fix_groute: [exec cat $reports/5_eco_fix_groute.rpt]"
write_db $::env(TOP_BUILD)/5_eco_fix_global_route.odb
