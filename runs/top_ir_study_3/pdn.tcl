source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_4_scan.odb
source $::env(TOP_FLOW)/rc.tcl

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# top mesh: rails, M5 and M6 as in the partitions, then M7 to M9 up to the bumps
define_pdn_grid -name core -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The window-bus drivers and the output collector draw about 7 uW/um2, ten
# times the band's average, so M5 straps are 2.7 um apart and M7 straps 5.4 um.
set m5_width 0.216
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0
# M8 and M9 carry no signals. Straps under 0.5 um wide need only 0.04 um
# spacing, where 2 um straps need 1 um, so 0.48 um straps 0.06 um apart
# put 44% of each layer on each rail instead of 33%.
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.06 -pitch 1.08 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M7 M8}

# pdngen's own via arrays break the cut spacing of V6 and of V8, so both get a cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins are joined from the M7 straps that pass over them
define_pdn_grid -name lanes -macro -cells warp_lane -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078

# banks: M4 supply pins under the M5 straps
# The south halo stops short of the rail at its edge, so that this rail gets
# its vias to M5 across the bank array.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo {2.16 2.1 2.16 2.16}
add_pdn_connect -grid banks -layers {M4 M5}

# motion-vector table
# The table is only 8.4 um wide, so it takes M5 straps of its own, placed from
# its edge, and three straps of each rail cross its M4 pins whatever the core
# offset.
define_pdn_grid -name table -macro -cells fakeram7_256x32 -halo {2.16 2.1 2.16 2.16}
add_pdn_stripe -grid table -layer M5 -width $m5_width -spacing $m5_spacing -pitch 2.7 -offset 0.6
add_pdn_connect -grid table -layers {M4 M5}
add_pdn_connect -grid table -layers {M5 M6}

pdngen
puts "pdn: grid built [clock format [clock seconds]]"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_5_pdn.odb
