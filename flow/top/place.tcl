source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/3_1_gplace.odb
source $::env(TOP_FLOW)/rc.tcl
read_sdc constraints/warp_engine.func.sdc

# deskew control's Gray synchronizers just above their own partition's pins,
# which global placement had pulled toward the rest of deskew control
set block [ord::get_db_block]
set first_stages {}
foreach inst [$block getInsts] {
  if {![string match *u_wptr_sync* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "warp_lane"} continue
    set pin [$iterm getBBox]
    $inst setLocation [$pin xMin] [expr {[$pin yMax] + [ord::microns_to_dbu 3.24]}]
    lappend first_stages $inst
  }
}
foreach inst [$block getInsts] {
  if {![string match *u_wptr_sync* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$driver eq "NULL" || [lsearch $first_stages [$driver getInst]] < 0} continue
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x [expr {$y + [ord::microns_to_dbu 1.62]}]
}
puts "place: [llength $first_stages] Gray synchronizer stages moved to their partitions"

# window and announcement register copies: each bit, with the inverter after
# its flop, just above its partition pins. Its input leg has a whole cycle and
# its output leg only the partition's 550 ps input budget. Global placement
# had left both window copies near the middle of the die, 210 um on average
# from their pins' mean, and the single announcement copy beside the window
# scheduler, up to 630 um from its pins.
# At the mean of its four pins every bit of a copy lies within about 100 um,
# and the global route then overflowed over the copies (top-route-20), so the
# bits of each copy are spread along x about the copy's own mean.
set spread 3.0
set bits {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[regexp {^window_(west|east)\\?\[} $name -> half]} {
    set kind window
  } elseif {[regexp {^announce_(west|east)_} $name -> half]} {
    set kind announce
  } else {
    continue
  }
  set sum 0
  set pins 0
  set top 0
  set low inf
  set high 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "warp_lane"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set sum [expr {$sum + $pin_x}]
    set low [expr {min($low, $pin_x)}]
    set high [expr {max($high, $pin_x)}]
    set top [expr {max($top, [$box yMax])}]
    incr pins
  }
  set driver [$net getFirstOutput]
  if {!$pins || $driver eq "NULL"} continue
  lappend bits [list $kind $half [$driver getInst] [expr {$sum / $pins}] $top $low $high]
  dict lappend copy_x $kind,$half [expr {$sum / $pins}]
}
dict for {copy values} $copy_x {
  dict set center $copy [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
set window_bits 0
set announce_bits 0
set outside 0
set reach 0
foreach bit $bits {
  lassign $bit kind half inst x top low high
  set middle [dict get $center $kind,$half]
  set x [expr {round($middle + $spread * ($x - $middle))}]
  if {$x < $low || $x > $high} { incr outside }
  set reach [expr {max($reach, $x - $low, $high - $x)}]
  set y [expr {$top + [ord::microns_to_dbu 3.24]}]
  $inst setLocation $x $y
  if {[string match INV* [[$inst getMaster] getName]]} {
    set flop [[[$inst findITerm A] getNet] getFirstOutput]
    if {$flop ne "NULL"} { [$flop getInst] setLocation $x [expr {$y + [ord::microns_to_dbu 1.08]}] }
  }
  incr ${kind}_bits
}
if {$window_bits != 2048} { error "place: $window_bits window register bits found, 2048 expected" }
if {$announce_bits != 270} { error "place: $announce_bits announcement register bits found, 270 expected" }
puts "place: $window_bits window and $announce_bits announcement register bits moved over their partition pins, spread by $spread"
puts [format "place: %d bits outside their pins' span, farthest pin %.1f um along x" $outside [ord::dbu_to_microns $reach]]

# scan chains by location
source $::env(TOP_FLOW)/scan_stitch.tcl

# scan_en, scan_mode and scan_clk are constants under the functional case
# analysis, which hides them from the port buffering and the repair, so the
# case is lifted here
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]

# tie cells
# Synthesis leaves one tie cell for each constant, so a tie cell can drive
# loads across the die (the ring status bus's took 1.78 ns of slew), and each
# load gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set library [get_name [get_property [get_lib_cells [file dirname $tie]] library]]
  repair_tie_fanout -separation 1 $library/$tie
}

# port buffers, except on the lane ports, whose partition pins are the die pins
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
set lane_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { lappend lane_buffers [[$iterm getInst] getName] }
  }
}
if {[llength $lane_buffers]} { remove_buffers {*}$lane_buffers }

# electrical repair on the placed wires
# A 40% slew margin added 6,249 buffers, and the global route then did not
# converge (top-route-16, stopped); scaling the estimate's capacitance took
# the setup repair here to -415.8 ps (top-place-21, stopped).
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 250
puts "place: repair done"

# setup repair with ideal clocks on the placed wires
# The clock tree stage repairs hold only, so the long paths are mended here,
# where moves are cheap. The repair stops after a bounded number of moves; a
# path left over is an RTL or floorplan matter and stays in the report.
repair_timing -setup -setup_margin 20 -repair_tns 50 -max_iterations 3000 -verbose
puts "place: setup repair done"

# legal placement, and supplies on every cell added since the grid
detailed_placement
check_placement -verbose
global_connect

write_db $::env(TOP_BUILD)/3_2_place.odb
