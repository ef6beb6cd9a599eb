source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_floorplan.odb
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$block getDefUnits]
set die_width [expr {double([[$block getDieArea] xMax]) / $micron}]
set die_height [expr {double([[$block getDieArea] yMax]) / $micron}]

proc on_track {layer_name position} {
  global block micron
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternX 0] origin count step
  set steps [expr {int(ceil(($position * $micron - $origin) / double($step)))}]
  return [expr {double($origin + $steps * $step) / $micron}]
}

proc on_row_track {layer_name position} {
  global block micron
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  lassign [$grid getGridPatternY 0] origin count step
  set steps [expr {int(ceil(($position * $micron - $origin) / double($step)))}]
  return [expr {double($origin + $steps * $step) / $micron}]
}

proc layer_width {layer_name} {
  global micron
  return [expr {double([[[ord::get_db_tech] findLayer $layer_name] getWidth]) / $micron}]
}

# ports by side
set ports [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]]
set south [lsearch -all -inline -glob $ports $south_pattern]
set west [lsearch -all -inline -glob $ports $west_pattern]
set east [lsearch -all -inline -glob $ports $east_pattern]
foreach name $middle_ports {
  if {$name ni $ports} {
    error "middle port $name is not a port of $design"
  }
}
set rest [lmap name $ports {
  if {$name in $south || $name in $west || $name in $east || $name in $middle_ports} continue
  set name
}]

# north order: field and group inputs from the west, window, deskew and
# samples to the east, then anything that no prefix names
set north {}
foreach pattern {fld_* grp_* win_* dsk_* smp_*} {
  lappend north {*}[lsearch -all -inline -glob $rest $pattern]
}
lappend north {*}[lmap name $rest { if {$name in $north} continue; set name }]

# north edge, the clock and control pins in the middle
set half [expr {([llength $north] + 1) / 2 / 2 * 2}]
set first_slot [on_track [lindex $north_layers 0] $corner_keepout]
set slot 0
set index 0
foreach name [lrange $north 0 [expr {$half - 1}]] {
  set layer [lindex $north_layers [expr {$index % 2}]]
  set x [expr {$first_slot + ($index / 2) * $north_pitch}]
  if {$index % 2} {
    set x [on_track $layer [expr {$x + $north_pitch / 4}]]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size [list [layer_width $layer] $pin_length] -force_to_die_boundary
  incr index
}
set slot [expr {$half / 2}]

set middle_layer [lindex $north_layers end]
foreach name $middle_ports {
  set x [on_track $middle_layer [expr {$first_slot + ($slot + $middle_slots / 2.0) * $north_pitch}]]
  place_pin -pin_name $name -layer $middle_layer -location [list $x $die_height] \
    -pin_size [list [layer_width $middle_layer] $pin_length] -force_to_die_boundary
  incr slot $middle_slots
}

set index 0
foreach name [lrange $north $half end] {
  set layer [lindex $north_layers [expr {$index % 2}]]
  set x [expr {$first_slot + ($slot + $index / 2) * $north_pitch}]
  if {$index % 2} {
    set x [on_track $layer [expr {$x + $north_pitch / 4}]]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size [list [layer_width $layer] $pin_length] -force_to_die_boundary
  incr index
}
set north_end [expr {$first_slot + ($slot + ($index + 1) / 2) * $north_pitch}]
if {$north_end > $die_width - $corner_keepout} {
  error "north pins end at $north_end um, inside the corner keep-out of a $die_width um edge"
}

# south edge, lane_rclk in the middle
set clock_pin lane_rclk
set others [lmap name $south { if {$name eq $clock_pin} continue; set name }]
set half [expr {[llength $others] / 2}]
set south [concat [lrange $others 0 [expr {$half - 1}]] $clock_pin [lrange $others $half end]]
set x [expr {$die_width / 2 - ([llength $south] - 1) * $south_pitch / 2}]
foreach name $south {
  place_pin -pin_name $name -layer $south_layer -location [list [on_track $south_layer $x] 0] \
    -pin_size [list [layer_width $south_layer] $pin_length] -force_to_die_boundary
  set x [expr {$x + $south_pitch}]
}

# ring on the west and east edges, each bit at the same height on both
# so that it crosses the channel to the next partition straight
set y [expr {$die_height - $ring_pin_offset}]
foreach in_name $west out_name $east {
  set track [on_row_track $side_layer $y]
  place_pin -pin_name $in_name -layer $side_layer -location [list 0 $track] \
    -pin_size [list $pin_length [layer_width $side_layer]] -force_to_die_boundary
  place_pin -pin_name $out_name -layer $side_layer -location [list $die_width $track] \
    -pin_size [list $pin_length [layer_width $side_layer]] -force_to_die_boundary
  set y [expr {$y - $side_pitch}]
}

set report [open $build/reports/pins.txt w]
puts $report "north [expr {[llength $north] + [llength $middle_ports]}]"
puts $report "south [llength $south]"
puts $report "west [llength $west]"
puts $report "east [llength $east]"
puts $report [format "north_span_um %.3f %.3f" $first_slot $north_end]
close $report

write_db $build/3_pins.odb
