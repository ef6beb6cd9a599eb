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
# M5 takes 0.312 um from the layer's width table. At exactly 0.216 um pdngen
# joins the banks' M4 pins with wide-power bars on 96 nm pads, which the DRC
# deck rejects, and 0.12 um leaves too few cuts in the rail stacks.
set m5_width 0.312
set m5_spacing 0.072
set m5_pitch 2.7
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.5 -pitch 5.4 -offset 2.0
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

# bank pin ends
# Where an M5 strap covers the end of a macro's M4 pin only in part, pdngen
# fills the overlap with a V4 array narrower than the strap, whose M4 pad is
# the full 96 nm pin height. The deck forbids that width, the macro's GDS is
# empty, and one such array takes the name of a smaller via in the partition's
# GDS, so these arrays are removed. Every pin keeps the arrays under the straps
# that cross it fully.
set block [ord::get_db_block]
set strap [ord::microns_to_dbu $m5_width]
set macros {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend macros [$inst getBBox] }
}
set narrow {}
set removed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
      set name [$via getName]
      if {![dict exists $narrow $name]} {
        set width 0
        set bottom ""
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          if {[$layer getName] eq "M5"} { set width [$box getDX] }
          if {[$layer getName] eq "M4"} { set bottom M4 }
        }
        dict set narrow $name [expr {$bottom eq "M4" && $width < $strap}]
      }
      if {![dict get $narrow $name]} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      foreach box $macros {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "pdn: $removed V4 arrays at macro pin ends removed"
puts "pdn: grid built [clock format [clock seconds]]"
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(TOP_BUILD)/2_5_pdn.odb
