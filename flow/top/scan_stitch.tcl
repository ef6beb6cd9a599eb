set db [ord::get_db]
set block [ord::get_db_block]

proc scan_input {inst} {
  set pin [$inst findITerm SI]
  if {$pin ne "NULL"} { return $pin }
  return [[[$inst getBlock] findInst [$inst getName]_scan_mux] findITerm A2]
}

proc scan_output {inst} {
  return [$inst findITerm QN]
}

proc center_x {inst} {
  set box [$inst getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc center_y {inst} {
  set box [$inst getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc join_net {driver load name} {
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$driver getBlock] $name]
    $driver connect $net
  }
  $load connect $net
}

# partitions by lane index
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "warp_lane"} continue
  if {[regexp {u_lane(\d+)$} [$inst getName] -> index] || [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} [$inst getName] -> index]} {
    dict set lanes $index $inst
  }
}
if {[dict size $lanes] != 8} { error "scan: found [dict size $lanes] partitions, expected 8" }

# the top's scan cells by clock tree; in the shift mode each tree is scan_clk
# behind its own multiplexer, so a chain that changes tree needs a lockup latch
set cells {}
set trees {}
foreach clock {ring_clk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {![string match SDFH* $master] && ![string match DFFASRHQN* $master]} continue
    if {[dict exists $trees $inst]} { error "scan: [$inst getName] is on two clock trees" }
    dict set trees $inst $clock
    lappend cells $inst
  }
}
set unclocked 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $trees $inst]} { incr unclocked }
}
if {$unclocked} { error "scan: $unclocked scan flops are on neither ring_clk nor core_clk" }

# a flop whose output feeds only another flop's D, such as a synchronizer's
# first stage, is followed by that flop, so that no chain ends on it
set follower {}
foreach inst $cells {
  set net [[scan_output $inst] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend loads $iterm
  }
  if {[llength $loads] != 1} continue
  set next [[lindex $loads 0] getInst]
  if {[[[lindex $loads 0] getMTerm] getName] eq "D" && [dict exists $trees $next] && $next ne $inst} {
    dict set follower $inst $next
  }
}

# eight segments by position from west to east, one above each partition;
# within a segment the ring tree first, then the core tree, each in rows
set order [lsort -integer -index 1 [lmap inst $cells { list $inst [center_x $inst] }]]
set per_segment [expr {int(ceil([llength $order] / 8.0))}]
set placed {}
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set members [lmap item [lrange $order [expr {$chain * $per_segment}] [expr {($chain + 1) * $per_segment - 1}]] { lindex $item 0 }]
  set sequence {}
  foreach clock {ring_clk core_clk} {
    set group [lmap inst $members { expr {[dict get $trees $inst] eq $clock ? $inst : [continue]} }]
    set rows [lsort -integer -index 1 [lmap inst $group { list $inst [expr {[center_y $inst] / 10000}] [center_x $inst] }]]
    foreach item $rows {
      set inst [lindex $item 0]
      while {$inst ne "" && ![dict exists $placed $inst]} {
        dict set placed $inst 1
        lappend sequence $inst
        set inst [expr {[dict exists $follower $inst] ? [dict get $follower $inst] : ""}]
      }
    }
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set lane [dict get $lanes $chain]
  set lane_in [$lane findITerm scan_in]
  $lane_in disconnect

  set previous ""
  foreach inst $sequence {
    if {$previous eq ""} {
      [scan_input $inst] connect [$scan_in getNet]
    } elseif {[dict get $trees $previous] ne [dict get $trees $inst]} {
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$lockups]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      join_net [scan_output $previous] [$latch findITerm D] scan_${chain}_$lockups
      join_net [$latch findITerm Q] [scan_input $inst] scan_lockup_${chain}_${lockups}_q
      $latch setLocation [center_x $inst] [center_y $inst]
      $latch setPlacementStatus PLACED
      incr lockups
    } else {
      join_net [scan_output $previous] [scan_input $inst] scan_${chain}_[$inst getId]
    }
    set previous $inst
  }

  # the partition's chain runs on its own trees, so the segment ends in a lockup latch
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup_${chain}_$lockups]
  [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
  join_net [scan_output $previous] [$latch findITerm D] scan_${chain}_$lockups
  join_net [$latch findITerm Q] $lane_in scan_${chain}_lane
  $latch setLocation [center_x $previous] [center_y $previous]
  $latch setPlacementStatus PLACED
  incr lockups
  puts "scan: chain $chain has [llength $sequence] top cells before [$lane getName]"
}
if {[dict size $placed] != [llength $cells]} { error "scan: [expr {[llength $cells] - [dict size $placed]}] cells left off the chains" }
puts "scan: [llength $cells] cells on 8 chains with $lockups lockup latches"
