source [file join [file dirname [info script]] setup.tcl]

# corners
set repair_corners {SS FF}
set extraction_rules $platform_dir/rcx_patterns.rules

# clock tree
# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M4 and above, so it is estimated with M5 (19 ohm/um) instead.
set clock_wire_layer M5
# SLVT buffers keep core_clk within its 250 ps budget, which an LVT tree
# missed by about 30 ps. They are a few hundred cells of the partition.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_cluster_size 30
set clock_cluster_diameter 50

# timing repair, in ps
# Hold inside the partition reads 4 to 6 ps worse in flat timing than
# alone, and the routed database another few ps worse than the placed
# estimate, so hold is repaired with that much to spare.
# Setup is repaired after the tree with 30 ps to spare: with 10 ps, the
# window bus's paths from the north-edge pins came out 11.1 ps short once
# routed and extracted (lane-final-4), so the placed estimate of those paths
# was at least 21 ps too kind.
set setup_margin 30
set hold_margin 10
set hold_buffer_limit 30
# Setup repair stops after this many moves. A path that it has not closed
# by then is an RTL or placement matter and is left to the report.
set setup_iterations 400
# The ECO on the routed database repairs hold to the margin of flat timing
# alone, since its parasitics are extracted.
set eco_hold_margin 8

# global route
# M2 carries most of the pin access and is derated most. With 0.25 on M3
# to M6 the repaired database still overflowed where the field pins enter
# at the north-west corner (51 after 20 rounds), and with these it routed
# clean. A region adjustment over the north pin band took capacity away
# along its lower edge (1,286 of overflow in one row of gcells), so the
# band has no region of its own.
set layer_adjustment {M2 0.30 M3 0.20 M4 0.20 M5 0.10 M6 0.10}

# detail route
set route_iterations 64

# fill
# Fill goes in after routing, so it takes filler cells alone. A decap
# cell carries M1 shapes that can land against a wire routed before it.
set fill_cells {FILLER FILLERxp5}

proc read_corner_libraries {corners} {
  global platform_dir vt_flavors
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  set folder $platform_dir/lib/NLDM
  foreach corner $corners {
    foreach vt $vt_flavors {
      read_liberty -corner $corner $folder/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $folder/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $folder/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $folder/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $folder/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
  }
}

# Repair takes no SLVT cell. The specification allows 25% of the cells,
# and the synthesized netlist comes close to that by itself.
proc set_repair_cells {} {
  set_dont_use [get_lib_cells $::env(LANE_DONT_USE)]
  set_dont_use [get_lib_cells *_ASAP7_75t_SL]
}

proc set_wire_models {} {
  global platform_dir clock_wire_layer min_signal_layer min_clock_layer max_routing_layer
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  set_routing_layers -signal $min_signal_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}

# The SDC places its port budgets at the mean clock arrival once the tree
# is built, so it is read after the tree and after the parasitics.
proc read_built_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
}

# The flow times the shift mode with scan_en free. OpenSTA passes no clock
# edge through an ICG whose test enable is held at 1, which would leave the
# gated registers unclocked. Free, scan_en also lets the functional inputs
# of the scan flops be timed, which only adds hold repair.
proc shift_constraints {} {
  global build
  set source [open $::env(LANE_SHIFT_SDC)]
  set lines [split [read $source] \n]
  close $source
  set file $build/warp_lane_shift_flow.sdc
  set copy [open $file w]
  puts $copy "# written by flow/lane/backend.tcl from $::env(LANE_SHIFT_SDC)"
  foreach line $lines {
    if {[regexp {^\s*set_case_analysis\s.*scan_en} $line]} continue
    puts $copy $line
  }
  close $copy
  return $file
}

# The filler placer keeps each threshold implant continuous, so it needs
# the fill cells of every flavor in use.
proc fill_masters {} {
  global fill_cells vt_flavors
  set masters {}
  foreach flavor $vt_flavors {
    foreach cell $fill_cells {
      lappend masters ${cell}_ASAP7_75t_$flavor
    }
  }
  return $masters
}

proc write_summary {file stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set micron [$block getDefUnits]
  set channel [open $file w]
  puts $channel "stage $stage"
  puts $channel "instances [llength [$block getInsts]]"
  puts $channel "cells $cells"
  puts $channel [format "cell_area_um2 %.1f" [expr {$area / $micron / $micron}]]
  puts $channel [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
  puts $channel [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
  puts $channel [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
  puts $channel [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
  close $channel
}
