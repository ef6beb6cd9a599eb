source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_1_floorplan.odb
source $::env(TOP_FLOW)/rc.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]

# lane pins exactly over the pins of their partition, which stands on the south edge
set lane_pins 0
foreach bterm [$block getBTerms] {
  if {![string match lane_* [$bterm getName]]} continue
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "warp_lane"} { set target $iterm }
  }
  if {$target eq ""} { error "pins: [$bterm getName] reaches no partition" }
  set inst [$target getInst]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  set box [$target getBBox]
  if {[$box yMin] != 0} { error "pins: [$inst getName]/[[$target getMTerm] getName] is not on the south edge" }
  set width [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]]
  set height [ord::dbu_to_microns [expr {[$box yMax] - [$box yMin]}]]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  place_pin -pin_name [$bterm getName] -layer $layer -location [list $x [expr {$height / 2}]] \
    -pin_size [list $width $height]
  incr lane_pins
}
if {$lane_pins != 8 * 22} { error "pins: placed $lane_pins lane pins, expected [expr {8 * 22}]" }

# core clock and reset at the northwest corner
place_pin -pin_name core_clk -layer M5 -location [list 16.0 $die_height] -pin_size {0.024 0.5} -force_to_die_boundary
place_pin -pin_name core_rst_n -layer M5 -location [list 17.0 $die_height] -pin_size {0.024 0.5} -force_to_die_boundary

# pose port and register ring on the north edge over the shoulder
set_io_pin_constraint -pin_names [get_ports {pose_valid pose_data[*] pose_ready}] -region top:20-140
set_io_pin_constraint -pin_names [get_ports {ring_clk ring_rst_n ring_in_* ring_out_*}] -region top:150-180

# samples on the east edge beside the output collector, scan on the west edge, both at the band
set lane_height [ord::dbu_to_microns [[[ord::get_db] findMaster warp_lane] getHeight]]
set band_low [expr {$lane_height + 5}]
set band_high [expr {$lane_height + 75}]
set_io_pin_constraint -pin_names [get_ports {sample_*}] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region left:$band_low-$band_high

place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.5 -corner_avoidance 10

write_db $::env(TOP_BUILD)/2_2_pins.odb
