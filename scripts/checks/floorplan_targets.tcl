set name floorplan_targets
set failed {}

proc check_fail {name reason} {
  puts "CHECK FAIL $name: $reason"
  exit 1
}

proc input_file {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail $name "$variable is not set"
  }
  if {![file readable $::env($variable)]} {
    check_fail $name "$variable names $::env($variable), which cannot be read"
  }
  return $::env($variable)
}

proc item {label verdict text} {
  puts [format "%-22s %s %s" $label $verdict $text]
  if {$verdict eq "FAIL"} { lappend ::failed $label }
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# layer order by routing level
proc level {tech layer_name} {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL" || $layer eq ""} { return -1 }
  return [$layer getRoutingLevel]
}

# highest routing level of a block's signal wires, 0 when it has none
proc highest_wire {block} {
  set highest 0
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && $layer ne ""} {
        set highest [expr {max($highest, [$layer getRoutingLevel])}]
      }
    }
  }
  return $highest
}

set top_db_path [input_file $name CHECK_TOP_DB]
set lane_db_path [input_file $name CHECK_LANE_DB]
set floorplan_db_path [input_file $name CHECK_LANE_FLOORPLAN_DB]
set channel_limit [expr {[info exists ::env(CHECK_CHANNEL_UM)] ? $::env(CHECK_CHANNEL_UM) : 12.0}]

read_db $top_db_path
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# partitions in a row on the south edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "warp_lane"} {
    if {![$inst isPlaced]} { check_fail $name "partition [$inst getName] is not placed" }
    lappend lanes [list [$inst getBBox] $inst]
  }
}
if {[llength $lanes] != 8} {
  check_fail $name "found [llength $lanes] warp_lane instances, expected 8"
}
set lanes [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $lanes]
set lifted {}
foreach entry $lanes {
  lassign $entry box inst
  if {[$box yMin] != [$die yMin]} {
    lappend lifted "[$inst getName] at y [format %.3f [um $block [expr {[$box yMin] - [$die yMin]}]]] um"
  }
}
if {[llength $lifted]} {
  item "south edge" FAIL "not flush: [join $lifted {, }]"
} else {
  item "south edge" PASS "8 partitions flush with the die's south edge"
}

set widest 0.0
set channels {}
set previous ""
foreach entry $lanes {
  lassign $entry box inst
  if {$previous ne ""} {
    set gap [um $block [expr {[$box xMin] - [$previous xMax]}]]
    lappend channels [format %.3f $gap]
    if {$gap <= 0} {
      item "channel" FAIL "[$inst getName] overlaps its west neighbour"
    }
    set widest [expr {max($widest, $gap)}]
  }
  set previous $box
}
item "channels" [expr {$widest <= $channel_limit ? "PASS" : "FAIL"}] \
  "widest [format %.3f $widest] um (limit $channel_limit um), all: $channels"

# banks in two rows of facing pairs, MY on the west of each pair
set rows {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  if {![$inst isPlaced]} { check_fail $name "bank [$inst getName] is not placed" }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getOrient] [$inst getName]]
  incr count
}
if {$count != 48} {
  check_fail $name "found $count fakeram_256x128 banks, expected 48"
}
if {[dict size $rows] != 2} {
  item "bank rows" FAIL "banks stand on [dict size $rows] rows, expected 2"
} else {
  set faults {}
  set pin_channels {}
  dict for {y row} $rows {
    set row [lsort -integer -index 0 $row]
    if {[llength $row] != 24} {
      lappend faults "row at y [format %.3f [um $block $y]] holds [llength $row] banks"
      continue
    }
    foreach {west east} $row {
      lassign $west west_x0 west_x1 west_orient west_name
      lassign $east east_x0 east_x1 east_orient east_name
      if {$west_orient ne "MY" || $east_orient ne "R0"} {
        lappend faults "$west_name $west_orient and $east_name $east_orient"
      }
      set gap [um $block [expr {$east_x0 - $west_x1}]]
      if {$gap <= 0} { lappend faults "$west_name and $east_name leave no pin channel" }
      lappend pin_channels [format %.3f $gap]
    }
  }
  if {[llength $faults]} {
    item "bank pairs" FAIL "not facing pairs (MY, R0): [join [lrange $faults 0 3] {, }]"
  } else {
    item "bank pairs" PASS "2 rows of 12 pairs, MY then R0, pin channels [lsort -unique $pin_channels] um"
  }
}

# top routing layers; the supply mesh runs above M7 by design
set top_limit [level $tech M7]
set top_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_limit} { lappend top_pins "[$bterm getName] on [$layer getName]" }
    }
  }
}
item "top pins" [expr {[llength $top_pins] ? "FAIL" : "PASS"}] \
  [expr {[llength $top_pins] ? "above M7: [join [lrange $top_pins 0 3] {, }]" : "every signal pin on M7 or below"}]

set top_wire [highest_wire $block]
set setting [expr {[info exists ::env(CHECK_TOP_MAX_LAYER)] ? $::env(CHECK_TOP_MAX_LAYER) : ""}]
if {$top_wire > 0} {
  item "top wires" [expr {$top_wire <= $top_limit ? "PASS" : "FAIL"}] "highest signal wire on routing level $top_wire (M7 is $top_limit)"
} elseif {$setting ne ""} {
  item "top layer setting" [expr {[level $tech $setting] == $top_limit ? "PASS" : "FAIL"}] "flow routes the top up to $setting"
} else {
  item "top layers" FAIL "no routing in the database and CHECK_TOP_MAX_LAYER not given"
}

# the partition's abstract as the top sees it
set lane_limit [level $tech M6]
set master [[lindex $lanes 0 1] getMaster]
set high {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $lane_limit} { lappend high "[$mterm getName] on [$layer getName]" }
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getRoutingLevel] > $lane_limit} { lappend high "obstruction on [$layer getName]" }
}
item "partition abstract" [expr {[llength $high] ? "FAIL" : "PASS"}] \
  [expr {[llength $high] ? "above M6: [join [lsort -unique [lrange $high 0 5]] {, }]" : "pins and obstructions on M6 or below"}]

# Partition utilization as the plan sets the outline: the synthesized cells,
# each plain flop at the area of its scan twin, over the core, before taps.
# The placed figure is printed beside it and not judged, since repair, the
# tree and the port buffers add to it after the outline is fixed.
proc cell_area {block {scan_twins 0}} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]} continue
    if {$scan_twins && [regexp {^DFF([HL])QNx(\d)(_.*)$} [$master getName] -> edge drive suffix]} {
      set twin [[[$block getChip] getDb] findMaster SDF${edge}x$drive$suffix]
      if {$twin eq "NULL" || $twin eq ""} { check_fail floorplan_targets "[$master getName] has no scan twin" }
      set master $twin
    }
    set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return $area
}

proc core_area {block} {
  set core [$block getCoreArea]
  return [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
}

set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_db_path
set floorplan_block [[$floorplan_db getChip] getBlock]
set floorplan_core [core_area $floorplan_block]
set utilization [expr {100.0 * [cell_area $floorplan_block 1] / $floorplan_core}]

set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_db_path
set lane_block [[$lane_db getChip] getBlock]
set core_area [core_area $lane_block]
set placed [expr {100.0 * [cell_area $lane_block] / $core_area}]

if {abs($core_area - $floorplan_core) > 1e-3} {
  item "partition outline" FAIL [format "placed core %.1f um2, floorplan core %.1f um2" $core_area $floorplan_core]
}
item "partition utilization" [expr {abs($utilization - 54.0) <= 2.0 ? "PASS" : "FAIL"}] \
  [format "%.1f%% at the floorplan, synthesized cells with scan flops over a %.1f um2 core (target 54 +- 2); placed cells %.1f%%, not judged" \
     $utilization $floorplan_core $placed]

set lane_wire [highest_wire $lane_block]
set lane_tech [$lane_db getTech]
set setting [expr {[info exists ::env(CHECK_LANE_MAX_LAYER)] ? $::env(CHECK_LANE_MAX_LAYER) : ""}]
if {$lane_wire > 0} {
  item "partition wires" [expr {$lane_wire <= [level $lane_tech M6] ? "PASS" : "FAIL"}] "highest signal wire on routing level $lane_wire"
} elseif {$setting ne ""} {
  item "partition layer setting" [expr {$setting eq "M6" ? "PASS" : "FAIL"}] "flow routes the partition up to $setting"
} else {
  item "partition layers" FAIL "no routing in the partition database and CHECK_LANE_MAX_LAYER not given"
}

if {[llength $failed]} {
  check_fail $name "[join $failed {, }] out of target"
}
puts "CHECK PASS $name"
