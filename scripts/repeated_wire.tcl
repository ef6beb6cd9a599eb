source [file join [file dirname [info script]] .. flow lane settings.tcl]

# a line of ten BUFx6f repeaters 120 um apart, timed at the slow corner with
# each layer's resistance and capacitance in turn. it gives the wire delay
# per micron that the port budgets of the partition assume for the top.
set folder $::env(LANE_BUILD)/wire
file mkdir $folder
set stages 10
set spacing 120.0

set netlist [open $folder/line.v w]
puts $netlist "module line (input a, output y);"
puts $netlist "  wire \[$stages:0\] w;"
puts $netlist "  assign w\[0\] = a;"
for {set index 0} {$index < $stages} {incr index} {
  puts $netlist "  BUFx6f_ASAP7_75t_R repeater_$index (.A(w\[$index\]), .Y(w\[[expr {$index + 1}]\]));"
}
puts $netlist "  assign y = w\[$stages\];"
puts $netlist "endmodule"
close $netlist

read_lef $tech_lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_verilog $folder/line.v
link_design line

set length [expr {($stages + 1) * $spacing + 20}]
initialize_floorplan -die_area [list 0 0 $length 20] -core_area [list 5 5 [expr {$length - 5}] 15] -site $site
source $platform_dir/openRoad/make_tracks.tcl
set block [ord::get_db_block]
set micron [$block getDefUnits]
for {set index 0} {$index < $stages} {incr index} {
  set repeater [$block findInst repeater_$index]
  $repeater setLocation [expr {int((10 + $index * $spacing) * $micron)}] [expr {int(10.26 * $micron)}]
  $repeater setPlacementStatus PLACED
}
place_pin -pin_name a -layer M4 -location {0 10.284} -pin_size {0.2 0.024}
place_pin -pin_name y -layer M4 -location [list $length 10.284] -pin_size {0.2 0.024}

source $platform_dir/setRC.tcl
create_clock -name virtual -period 1000
set_input_delay 0 -clock virtual [get_ports a]
set_output_delay 0 -clock virtual [get_ports y]

foreach layer {M4 M6} {
  set_wire_rc -signal -layer $layer
  estimate_parasitics -placement
  set first [get_property [get_pins repeater_1/A] arrival_max_rise]
  set last [get_property [get_pins repeater_[expr {$stages - 1}]/A] arrival_max_rise]
  puts [format "%s %.2f ps/um" $layer [expr {($last - $first) / (($stages - 2) * $spacing)}]]
}
