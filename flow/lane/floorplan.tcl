source [file join [file dirname [info script]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries $timing_corner
read_verilog $build/1_synth.v
link_design $design

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDefUnits]

# cell area as it will stand after scan replacement
set cell_area 0.0
set scan_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix
  if {[dict exists $scan_twins $base]} {
    set twin [$db findMaster [dict get $scan_twins $base]$suffix]
    set area [expr {double([$twin getWidth]) * [$twin getHeight] / $micron / $micron}]
    incr flop_count
  }
  set cell_area [expr {$cell_area + $area}]
}

# north edge pins
set north_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match $south_pattern $name] && ![string match $west_pattern $name] && ![string match $east_pattern $name]} {
    incr north_pins
  }
}

# the clock and control pins in the middle of the edge take three slots
# each to keep their neighbours away. every other slot holds two pins, one
# on each north layer. one more slot covers the snap of the first pin to
# its track and an odd count in either half.
set middle_pins [llength $middle_ports]
set slots [expr {int(ceil(($north_pins - $middle_pins) / 2.0)) + $middle_slots * $middle_pins + 2}]
set edge_width [expr {$slots * $north_pitch + 2 * $corner_keepout}]
set die_width [expr {ceil($edge_width / $outline_grid) * $outline_grid}]
set core_width [expr {$die_width - 2 * $core_margin}]

# height from the area at the target utilization, in pairs of rows
set core_height [expr {$cell_area / $utilization / $core_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set derived_die [list $die_width $die_height]

# The outline is held once the top has been placed and routed with it: a
# later netlist keeps it while its utilization there stays within the band,
# and beyond the band the flow stops, so that the outline is derived anew and
# the top placed again.
if {[info exists held_die]} {
  lassign $held_die held_width held_height
  set held_utilization [expr {$cell_area / ($held_width - 2 * $core_margin) / ($held_height - 2 * $core_margin)}]
  lassign $held_utilization_band band_low band_high
  if {abs($held_width - $die_width) > 1e-6} {
    error [format "the north edge's pins need a die %.3f um wide, and the held outline is %.3f um" $die_width $held_width]
  }
  if {$held_utilization < $band_low || $held_utilization > $band_high} {
    error [format "utilization %.4f in the held outline %.3f x %.3f um is outside %.2f to %.2f: derive the outline anew" \
      $held_utilization $held_width $held_height $band_low $band_high]
  }
  set die_height $held_height
  set core_height [expr {$die_height - 2 * $core_margin}]
}

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
source $platform_dir/openRoad/make_tracks.tcl

set report [open $build/reports/floorplan.txt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "flops_to_replace $flop_count"
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report "north_pins $north_pins"
puts $report "north_slots $slots"
puts $report [format "derived_die_um %.3f %.3f" {*}$derived_die]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "utilization %.4f" [expr {$cell_area / $core_width / $core_height}]]
close $report

write_db $build/2_floorplan.odb
