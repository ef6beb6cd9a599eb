if {![info exists ::env(TOP_CHECK_DB)] || ![file exists $::env(TOP_CHECK_DB)]} {
  puts "top_check: FAIL no database to check (TOP_CHECK_DB)"
  exit 1
}
read_db $::env(TOP_CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set failures 0

proc fail {item text} {
  global failures
  puts "top_check: FAIL $item: $text"
  incr failures
}

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

proc lane_index {name} {
  if {[regexp {u_lane(\d+)$} $name -> index] || [regexp {g_lane\\?\[(\d+)\\?\]\.u_lane$} $name -> index]} { return $index }
  return ""
}

set die [$block getDieArea]

# partitions row on the south edge
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "warp_lane"} continue
  set index [lane_index [$inst getName]]
  if {$index eq ""} { fail partitions "[$inst getName] has no lane index"; continue }
  dict set lanes $index $inst
}
if {[dict size $lanes] != 8} { fail partitions "found [dict size $lanes], expected 8" }
for {set index 0} {$index < [dict size $lanes]} {incr index} {
  set inst [dict get $lanes $index]
  set box [$inst getBBox]
  if {[$box yMin] != [$die yMin]} { fail partitions "[$inst getName] is not flush with the south edge" }
  if {[$inst getOrient] ne "R0"} { fail partitions "[$inst getName] is [$inst getOrient], not R0" }
  if {$index > 0} {
    set channel [um [expr {[$box xMin] - [[[dict get $lanes [expr {$index - 1}]] getBBox] xMax]}]]
    if {$channel < 0 || $channel > 12.0} { fail channels "$channel um west of [$inst getName]" }
  }
}

# macros: inside the die, on the manufacturing grid, no rows under them
set grid [expr {int(round([[$db getTech] getManufacturingGrid]))}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail macros "[$inst getName] leaves the die"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} { fail macros "[$inst getName] is off the manufacturing grid" }
  if {![$inst isFixed]} { fail macros "[$inst getName] is not fixed" }
}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] && [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
      fail keepouts "row [$row getName] runs under [$inst getName]"
    }
  }
}

# banks: facing pairs, MY west of R0 across the pin channel, a slot in three neighbouring pairs
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set indices [lmap {match index} [regexp -all -inline {\[(\d+)\\?\]} [$inst getName]] { set index }]
  if {[llength $indices] != 2} { fail banks "cannot read the plane and slot of [$inst getName]"; continue }
  lassign $indices plane slot
  dict set banks [expr {8 * $plane + $slot}] $inst
}
if {[dict size $banks] != 48} { fail banks "found [dict size $banks], expected 48" }
dict for {number inst} $banks {
  set orient [$inst getOrient]
  if {$orient ni {MY R0}} { fail orientation "bank $number is $orient" ; continue }
  if {$orient ne "MY"} continue
  set box [$inst getBBox]
  set partner ""
  dict for {other candidate} $banks {
    set other_box [$candidate getBBox]
    if {[$candidate getOrient] eq "R0" && [$other_box yMin] == [$box yMin] && [$other_box xMin] > [$box xMax]
        && [um [expr {[$other_box xMin] - [$box xMax]}]] < 20.0} { set partner $candidate }
  }
  if {$partner eq ""} { fail orientation "bank $number (MY) faces no R0 bank across a pin channel" }
}
for {set slot 0} {$slot < 8} {incr slot} {
  set xs {}
  set ys {}
  for {set plane 0} {$plane < 6} {incr plane} {
    set number [expr {8 * $plane + $slot}]
    if {![dict exists $banks $number]} continue
    set box [[dict get $banks $number] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin]
  }
  if {![llength $xs]} continue
  if {[llength [lsort -unique $ys]] != 1} { fail banks "slot $slot spans two rows" }
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  if {$span > 150.0} { fail banks "slot $slot spans $span um, more than three pairs" }
}

# pin sides
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} { fail pins "$name is not placed"; continue }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set side ""
  if {[$box yMin] == [$die yMin]} { set side south }
  if {[$box yMax] == [$die yMax]} { set side north }
  if {[$box xMin] == [$die xMin]} { set side west }
  if {[$box xMax] == [$die xMax]} { set side east }
  switch -glob -- $name {
    lane_* { set want south }
    pose_* - ring_* - core_clk - core_rst_n { set want north }
    sample_* { set want east }
    scan_* { set want west }
    default { set want "" }
  }
  if {$want eq ""} { fail pins "$name belongs to no pin group"; continue }
  if {$side ne $want} { fail pins "$name is on the [expr {$side eq "" ? "inside" : $side}], not $want"; continue }
  if {$want eq "south" && [regexp {^lane_\w+?_(\d+)} $name -> lane] && [dict exists $lanes $lane]} {
    set lane_box [[dict get $lanes $lane] getBBox]
    if {[$box xMin] < [$lane_box xMin] || [$box xMax] > [$lane_box xMax]} { fail pins "$name is not under its partition" }
  }
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  if {$layer > 7} { fail layers "$name is above M7" }
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { fail supplies "[$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
  }
}

# scan chains: scan_in[c] through the top's segment into u_lane c, and out of it to scan_out[c]
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" || ($pin eq "A2" && [string match *_scan_mux [$inst getName]])
        || ($pin eq "D" && [string match DLL* $master]) || ($pin eq "scan_in" && $master eq "warp_lane")} {
      return $iterm
    }
  }
  return ""
}

# the next scan input on a net, also behind the buffers that repair inserted
proc next_cell {net {depth 0}} {
  set found [scan_load $net]
  if {$found ne "" || $depth > 12} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set found [next_cell [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

proc through_buffers {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || [llength [$net getBTerms]]} { return $net }
    set net [[$buffer findITerm Y] getNet]
  }
  return $net
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set cells 0
  set reached ""
  while {$net ne "NULL" && $cells < 100000} {
    set iterm [next_cell $net]
    if {$iterm eq ""} break
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "warp_lane"} { set reached $inst; break }
    if {[string match *_scan_mux [$inst getName]]} {
      set inst [$block findInst [string range [$inst getName] 0 end-9]]
    }
    set output [$inst findITerm QN]
    if {$output eq "NULL"} { set output [$inst findITerm Q] }
    if {$output eq "NULL"} { set output [$inst findITerm Y] }
    set net [$output getNet]
    if {[string match SDF* [[$inst getMaster] getName]] || [string match DFFASR* [[$inst getMaster] getName]]} { incr cells }
  }
  if {$reached eq "" || [lane_index [$reached getName]] != $chain} {
    fail chains "scan_in\[$chain\] does not reach u_lane$chain after $cells cells"
    continue
  }
  incr chained $cells
  set out_net [through_buffers [[$reached findITerm scan_out] getNet]]
  if {"scan_out\[$chain\]" ni [lmap bterm [$out_net getBTerms] { $bterm getName }]} {
    fail chains "u_lane$chain scan_out does not reach scan_out\[$chain\]"
  }
  puts "top_check: chain $chain has $cells top cells"
}
set scan_cells 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] || [string match DFFASR* [[$inst getMaster] getName]]} { incr scan_cells }
}
if {$chained != $scan_cells} { fail chains "$chained of $scan_cells scan cells are on a chain" }

if {$failures} {
  puts "top_check: FAIL $failures problems in $::env(TOP_CHECK_DB)"
  exit 1
}
puts "top_check: PASS $::env(TOP_CHECK_DB)"
