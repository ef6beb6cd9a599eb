source $::env(LANE_SETTINGS)
set build $::env(LANE_BUILD)

set failures 0
proc verdict {item passed detail} {
  global failures
  if {$passed} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# settings against the specification's targets
verdict settings/utilization [expr {$utilization == 0.54}] "utilization target $utilization"
verdict settings/layers [expr {$min_routing_layer eq "M1" && $max_routing_layer eq "M6"}] \
  "routing layers $min_routing_layer to $max_routing_layer"

if {[catch {read_db $::env(LANE_CHECKED)} message]} {
  verdict database 0 "cannot read $::env(LANE_CHECKED): $message"
  exit 1
}
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set micron [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]

# utilization: the synthesized cells, scan flops included, against the core
set logic_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  set placed_area [expr {$placed_area + $area}]
  if {[string match TAPCELL* [$master getName]] || [string match ${lockup_prefix}_* [$inst getName]]} continue
  set logic_area [expr {$logic_area + $area}]
}
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set placed [expr {$placed_area / $core_area}]

# the outline is judged on the synthesized cells with their scan twins, as
# the floorplan stage measured them; placement then resizes and removes
# buffers, which moves the placed figure by a few points
set planned -1
if {[catch {open $build/reports/floorplan.txt} report]} {
  verdict utilization/outline 0 "no floorplan report: $report"
} else {
  foreach line [split [read $report] "\n"] {
    if {[lindex $line 0] eq "utilization"} {
      set planned [lindex $line 1]
    }
  }
  close $report
  verdict utilization/outline [expr {$planned >= 0 && abs($planned - $utilization) <= 0.01}] \
    [format "synthesized cells fill %.1f%% of the core at the floorplan (target %.0f%%)" [expr {100 * $planned}] [expr {100 * $utilization}]]
}
verdict utilization/logic [expr {$logic_area / $core_area <= $utilization + 0.01}] \
  [format "%.1f%% of the core holds logic after placement" [expr {100 * $logic_area / $core_area}]]
verdict utilization/placed [expr {$placed <= $utilization_ceiling}] \
  [format "%.1f%% with taps and lockup latches (ceiling %.0f%%)" [expr {100 * $placed}] [expr {100 * $utilization_ceiling}]]

# keep-outs: every cell centre inside the core (cells are not legalized
# yet after global placement), no pin in a corner keep-out
set outside {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x < [$core xMin] || $y < [$core yMin] || $x > [$core xMax] || $y > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
verdict keepout/core [expr {![llength $outside]}] "[llength $outside] cells outside the core[expr {[llength $outside] ? ": [lrange $outside 0 4]" : ""}]"

# pin sides and layers by prefix
proc side_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}
set keepout [expr {round($corner_keepout * $micron)}]
set misplaced {}
set cornered {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  incr signal_pins
  if {[string match $south_pattern $name]} {
    set wanted [list south $south_layer]
  } elseif {[string match $west_pattern $name]} {
    set wanted [list west $side_layer]
  } elseif {[string match $east_pattern $name]} {
    set wanted [list east $side_layer]
  } else {
    set wanted [list north $north_layers]
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set side [side_of $box]
      set layer [[$box getTechLayer] getName]
      if {$side ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
        lappend misplaced "$name $side $layer"
      }
      if {$side in {north south} && ([$box xMin] < [$die xMin] + $keepout || [$box xMax] > [$die xMax] - $keepout)} {
        lappend cornered $name
      }
      if {$side in {west east} && ([$box yMin] < [$die yMin] + $keepout || [$box yMax] > [$die yMax] - $keepout)} {
        lappend cornered $name
      }
    }
  }
}
verdict pins/sides [expr {![llength $misplaced]}] "$signal_pins signal pins, [llength $misplaced] off their side or layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}]"
verdict keepout/corners [expr {![llength $cornered]}] "[llength $cornered] pins in a corner keep-out"

# macros and their orientation
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
verdict macros [expr {![llength $macros]}] "[llength $macros] macros (the partition holds none)"

# routing layers: no pin and no supply shape above the top layer
set high {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
verdict layers/shapes [expr {![llength $high]}] "[llength [lsort -unique $high]] pins or supply nets above $max_routing_layer"
set supply_pin_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend supply_pin_layers "$name missing"
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
verdict pins/supply [expr {$supply_pin_layers eq $supply_pin_layer}] "supply pins on $supply_pin_layers"

# scan chain, traced from scan_in through the SI pins and lockup latches
proc loads_of {net} {
  if {$net eq "NULL"} { return {} }
  return [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
}
set synchronizers {}
set stream [open $build/1_synth.v]
foreach {match path} [regexp -all -inline -line {^module \\(?:cdc_sync|reset_sync)\$[^.]+\.(\S+) } [read $stream]] {
  lappend synchronizers [string map {. /} $path]
}
close $stream

set chain {}
set net [[$block findBTerm scan_in] getNet]
set reached_out 0
while {1} {
  set next {}
  foreach iterm [loads_of $net] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ($pin eq "D" && [string match ${lockup_prefix}_* [$inst getName]])} {
      lappend next $inst
    }
  }
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "scan_out"} {
    set reached_out 1
    break
  }
  if {[llength $next] != 1} break
  set inst [lindex $next 0]
  if {[lsearch -exact $chain $inst] >= 0} break
  lappend chain $inst
  set output [expr {[string match ${lockup_prefix}_* [$inst getName]] ? "Q" : "QN"}]
  set net [[$inst findITerm $output] getNet]
}
set flops [lmap inst [$block getInsts] { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]
set on_chain [lmap inst $chain { if {![string match SDF* [[$inst getMaster] getName]]} continue; set inst }]
verdict chain/complete [expr {$reached_out && [llength $on_chain] == [llength $flops]}] \
  "[llength $on_chain] of [llength $flops] scan flops from scan_in[expr {$reached_out ? " to scan_out" : ", scan_out not reached"}]"

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL)} $master] || [string match ${lockup_prefix}_* [$inst getName]]} continue
  set allowed 0
  foreach path $synchronizers {
    if {[string match $path/* [$inst getName]] && [regexp {^DFFASR} $master]} {
      set allowed 1
    }
  }
  if {!$allowed} {
    lappend plain [$inst getName]
  }
}
verdict chain/flops [expr {![llength $plain]}] "[llength $plain] flops or latches without scan, reset synchronizers aside[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}]"

# a lockup latch at every change of tree, and before scan_out
proc tree_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  set seen {}
  while {$net ne "NULL" && [llength $seen] < 20} {
    lappend seen [$net getName]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return [[lindex [$net getBTerms] 0] getName] }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} { return [$driver getName] }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return unknown
}
set missing 0
set previous ""
foreach inst $chain {
  if {[string match ${lockup_prefix}_* [$inst getName]]} {
    set previous ""
    continue
  }
  set tree [tree_of $inst]
  if {$previous ne "" && $tree ne $previous} {
    incr missing
  }
  set previous $tree
}
set ends_with_lockup [expr {[llength $chain] && [string match ${lockup_prefix}_* [[lindex $chain end] getName]]}]
verdict chain/lockups [expr {!$missing && $ends_with_lockup}] \
  "$missing tree changes without a lockup latch[expr {$ends_with_lockup ? "" : ", no lockup latch before scan_out"}]"

# no segment ends on a synchronizer's first stage
set first_stages 0
set index 0
foreach inst $chain {
  incr index
  set name [$inst getName]
  set inside 0
  foreach path $synchronizers {
    if {[string match $path/* $name]} { set inside 1 }
  }
  if {!$inside} continue
  set follower [lindex $chain $index]
  set feeds_flop 0
  foreach iterm [loads_of [[$inst findITerm QN] getNet]] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [string match SDF* [[$load getMaster] getName]]} { set feeds_flop 1 }
    if {[regexp {^(INV|BUF)} [[$load getMaster] getName]]} {
      foreach onward [loads_of [[$load findITerm Y] getNet]] {
        if {[[$onward getMTerm] getName] eq "D"} { set feeds_flop 1 }
      }
    }
  }
  if {$feeds_flop && ($follower eq "" || [string match ${lockup_prefix}_* [$follower getName]])} {
    incr first_stages
  }
}
verdict chain/synchronizers [expr {!$first_stages && [llength $synchronizers]}] \
  "[llength $synchronizers] synchronizers, $first_stages segments ending on a first stage"

exit [expr {$failures > 0}]
