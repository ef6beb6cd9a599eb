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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 10.8 -offset 2.0
# M8 and M9 carry no signals, so their straps are as wide as the rules allow
# (2 um) at the wide-metal spacing. A rail's bumps are 100 um apart along a
# row, and narrower straps drop more than the top's share between them.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.04 -pitch 6.08 -offset 2.0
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

# banks and the motion-vector table: M4 supply pins under the M5 straps
define_pdn_grid -name banks -macro -cells {fakeram_256x128 fakeram7_256x32} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen
puts "pdn: grid built [clock format [clock seconds]]"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_5_pdn.odb
