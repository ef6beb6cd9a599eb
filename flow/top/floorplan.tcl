source $::env(TOP_FLOW)/load.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $::env(TOP_LANE_LEF)

read_verilog $::env(TOP_BUILD)/synth.v
link_design warp_engine
source $::env(TOP_FLOW)/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc snap {value grid} { return [expr {ceil($value / $grid - 1e-9) * $grid}] }

# grids in um: a partition origin sits on the site and on the M3 and M5 tracks
# that its pins use, and a bank origin on the rows and the M4 tracks of its pins
set x_grid 0.432
set y_grid 2.16

# partition and bank outlines from their abstracts
set lane_master [$db findMaster warp_lane]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set bank_master [$db findMaster fakeram_256x128]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set table_master [$db findMaster fakeram7_256x32]
set table_width [um [$table_master getWidth]]
puts "floorplan: warp_lane $lane_width x $lane_height um, fakeram_256x128 $bank_width x $bank_height um"

# partitions row with 10 um channels
set channel 10.0
set edge 15.0
set lane_pitch [snap [expr {$lane_width + $channel}] $x_grid]
set row_width [expr {8 * $lane_pitch - ($lane_pitch - $lane_width)}]
set die_width [snap [expr {$row_width + 2 * $edge}] 0.054]

# bank array: twelve facing pairs a row, the pins of both macros in the pair's channel
set pin_channel 12.096
set back_gap 1.728
set pair_width [expr {2 * $bank_width + $pin_channel}]
set pair_pitch [snap [expr {$pair_width + $back_gap}] $x_grid]
set array_width [expr {12 * $pair_pitch - ($pair_pitch - $pair_width)}]
set array_row_gap 2.16

# band of top logic between the partitions and the banks
set band 80.0
set bank_y0 [snap [expr {$lane_height + $band}] $y_grid]
set bank_y1 [expr {$bank_y0 + [snap [expr {$bank_height + $array_row_gap}] $y_grid]}]
set north_margin 4.32
set die_height [snap [expr {$bank_y1 + $bank_height + $north_margin}] 0.27]

# core: the partitions stand on the die's south edge, and the first row starts
# two rows up, since a rail on the die edge gets no via from the straps
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin 0.54 [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um, band $band um, bank rows at $bank_y0 and $bank_y1 um"

proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# partitions along the south edge, u_lane0 at the west end
set lane_x0 [snap [expr {($die_width - $row_width) / 2}] $x_grid]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "warp_lane"} continue
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index] && ![regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    error "floorplan: partition [$inst getName] has no lane index"
  }
  place_block $inst [expr {$lane_x0 + $index * $lane_pitch}] 0 R0
  incr lanes
}
if {$lanes != 8} { error "floorplan: found $lanes partitions, expected 8" }

# banks: bank 8P + 2k + p is plane P of slot s = 2k + p; slots 0 to 3 fill the
# south row from the west and slots 4 to 7 the north row, three pairs a slot
proc bank_number {name} {
  set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} $name] { set index }]
  switch [llength $indices] {
    1 { return [lindex $indices 0] }
    2 { lassign $indices plane slot; return [expr {8 * $plane + $slot}] }
    3 { lassign $indices plane row_k word_p; return [expr {8 * $plane + 2 * $row_k + $word_p}] }
    default { error "floorplan: cannot read the bank number of $name" }
  }
}
set array_x0 [snap [expr {$die_width - $edge - $array_width}] $x_grid]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set number [bank_number [$inst getName]]
  if {[dict exists $banks $number]} { error "floorplan: bank $number found twice" }
  dict set banks $number $inst
}
if {[dict size $banks] != 48} { error "floorplan: found [dict size $banks] banks, expected 48" }
dict for {number inst} $banks {
  set plane [expr {$number / 8}]
  set slot [expr {$number % 8}]
  set pair [expr {3 * ($slot % 4) + $plane / 2}]
  set y [expr {$slot < 4 ? $bank_y0 : $bank_y1}]
  set x [expr {$array_x0 + $pair * $pair_pitch}]
  if {$plane % 2 == 0} {
    place_block $inst $x $y MY
  } else {
    place_block $inst [expr {$x + $bank_width + $pin_channel}] $y R0
  }
}

# motion-vector table in the shoulder beside the south bank row, pins facing the scheduler
set table_gap 20.736
set tables 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  place_block $inst [expr {$array_x0 - $table_gap - $table_width}] $bank_y0 R0
  incr tables
}
if {$tables != 1} { error "floorplan: found $tables motion-vector tables, expected 1" }

puts "floorplan: partitions from x $lane_x0 at pitch $lane_pitch um, channel [expr {$lane_pitch - $lane_width}] um"
puts "floorplan: bank array from x $array_x0, $array_width x [expr {$bank_y1 + $bank_height - $bank_y0}] um, shoulder [expr {$array_x0 - $edge}] um wide"

write_db $::env(TOP_BUILD)/2_1_floorplan.odb
