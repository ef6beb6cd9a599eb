source [file join [file dirname [info script]] setup.tcl]

read_db $build/7_global_place.odb
read_libraries $timing_corner
read_sdc $::env(LANE_SDC)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDefUnits]

proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc output_net {inst} {
  return [[$inst findITerm QN] getNet]
}

proc only_load {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return ""
  }
  set loads [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

# the flop that takes this flop's output alone, directly or through one
# inverter or buffer, as the first stage of a synchronizer feeds its second.
proc successor {inst} {
  set load [only_load [output_net $inst]]
  if {$load eq ""} {
    return ""
  }
  set next [$load getInst]
  if {[regexp {^(INV|BUF)} [[$next getMaster] getName]]} {
    set load [only_load [[$next findITerm Y] getNet]]
    if {$load eq ""} {
      return ""
    }
    set next [$load getInst]
  }
  if {[[$load getMTerm] getName] ne "D"} {
    return ""
  }
  return $next
}

# a flop and its successor stay together in the chain, so that no chain
# ends on the first stage of a synchronizer.
proc chain_units {flops} {
  set members {}
  foreach inst $flops {
    dict set members [$inst getName] 1
  }
  set follower {}
  set taken {}
  foreach inst $flops {
    set next [successor $inst]
    if {$next eq "" || ![dict exists $members [$next getName]]} continue
    if {[dict exists $taken [$next getName]] || [dict exists $follower [$inst getName]]} continue
    dict set follower [$inst getName] $next
    dict set taken [$next getName] 1
  }
  set units {}
  foreach inst $flops {
    if {[dict exists $taken [$inst getName]]} continue
    set unit [list $inst]
    while {[dict exists $follower [[lindex $unit end] getName]]} {
      lappend unit [dict get $follower [[lindex $unit end] getName]]
    }
    lappend units $unit
  }
  return $units
}

# serpentine by bands of rows, from the south-west corner
proc by_location {units} {
  global micron
  set band_height [expr {20 * 0.270 * $micron}]
  set keyed {}
  foreach unit $units {
    lassign [[lindex $unit 0] getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $unit]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# chain order: one segment for each tree, rising-edge flops ahead of
# falling-edge ones inside a segment
set segments {}
foreach clock $segment_order {
  set order {}
  foreach edge {rise fall} {
    lappend order {*}[by_location [chain_units [scan_flops $clock $edge]]]
  }
  lappend segments $clock $order
}

# stitching
set source_net [[$block findBTerm scan_in] getNet]
set lockup_master [$db findMaster ${lockup_cell}_ASAP7_75t_[lindex $vt_flavors 0]]
set lockups 0
set length 0
set chain_file [open $build/reports/scan_chain.txt w]

proc add_lockup {after net} {
  global block lockup_master lockup_prefix lockups
  set name ${lockup_prefix}_$lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  lassign [$after getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
  [$latch findITerm D] connect [output_net $after]
  if {$net eq ""} {
    set net [odb::dbNet_create $block ${name}_q]
  }
  [$latch findITerm Q] connect $net
  incr lockups
  return $net
}

set last ""
foreach {clock order} $segments {
  if {![llength $order]} continue
  if {$last ne ""} {
    set source_net [add_lockup $last ""]
    puts $chain_file "${lockup_prefix}_[expr {$lockups - 1}] lockup"
  }
  foreach unit $order {
    foreach inst $unit {
      [$inst findITerm SI] connect $source_net
      set source_net [output_net $inst]
      puts $chain_file "[$inst getName] $clock"
      set last $inst
      incr length
    }
  }
}

# the RTL ties scan_out low. the tie is cut from the port, and a last
# lockup latch drives it so that the top's first flop sees a held value.
set out_net [[$block findBTerm scan_out] getNet]
foreach iterm [$out_net getITerms] {
  set tie [$iterm getInst]
  $iterm disconnect
  set signals [lmap other [$tie getITerms] {
    if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
    set other
  }]
  if {![llength $signals]} {
    odb::dbInst_destroy $tie
  }
}
add_lockup $last $out_net
puts $chain_file "${lockup_prefix}_[expr {$lockups - 1}] lockup"
global_connect
close $chain_file

set report [open $build/reports/scan_chains.txt w]
puts $report "length $length"
puts $report "lockups $lockups"
foreach {clock order} $segments {
  puts $report "segment $clock [llength [concat {*}$order]]"
}
close $report

write_db $build/8_scan_chains.odb
