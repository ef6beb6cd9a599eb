source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_5_pdn.odb
source $::env(TOP_FLOW)/rc.tcl

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# band between the partitions' north edge and the lower bank row
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "warp_lane"} {
    set band_y0 [expr {max($band_y0, [[$inst getBBox] yMax])}]
  } elseif {$master eq "fakeram_256x128"} {
    set band_y1 [expr {min($band_y1, [[$inst getBBox] yMin])}]
  }
}
set die_width [um [[$block getDieArea] xMax]]

# The window registers and the announcement stage are held to their boxes in
# the band: the window's second stage must sit in the middle of its half so
# that no partition is more than a quarter of the die away from it.
proc hold_in_band {name patterns x_center half_width} {
  global block band_y0 band_y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu [expr {$x_center - $half_width}]] $band_y0 \
    [dbu [expr {$x_center + $half_width}]] $band_y1
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    foreach pattern $patterns {
      if {[string match $pattern $inst_name]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "global_place: $count cells of $name held in x [expr {$x_center - $half_width}] to [expr {$x_center + $half_width}] um"
  if {!$count} {
    error "global_place: no cell matches $patterns"
  }
}
# one region for the middle of the band, since the detailed placer cannot
# legalize two regions that share a box
hold_in_band band_middle {u_bank_array*win_data* announce_*} [expr {$die_width / 2}] 60.0
hold_in_band window_west {window_west*} [expr {$die_width / 4}] 50.0
hold_in_band window_east {window_east*} [expr {3 * $die_width / 4}] 50.0

# global placement
global_placement -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(TOP_BUILD)/3_1_gplace.odb
