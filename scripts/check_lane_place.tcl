source [file join [file dirname [info script]] .. flow lane setup.tcl]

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

if {[catch {
  read_db $::env(LANE_CHECKED)
  read_libraries $timing_corner
} message]} {
  verdict database 0 "cannot read $::env(LANE_CHECKED): $message"
  exit 1
}
set block [ord::get_db_block]

# constraints of one mode, read alone as sign-off reads them
set mode $::env(LANE_MODE)
set sdc $::env(LANE_MODE_SDC)
if {![file exists $sdc]} {
  verdict sdc/$mode 0 "$sdc is missing"
  exit 1
}
utl::redirectStringBegin
set broken [catch {read_sdc $sdc} message]
set log [utl::redirectStringEnd]
puts $log
if {$broken} {
  verdict sdc/$mode 0 "read_sdc stopped: $message"
  exit 1
}
set unmatched [lsearch -all -inline -regexp [split $log \n] {^\[WARNING STA-\d+\].*(not found|no valid objects)}]
verdict unmatched/$mode [expr {![llength $unmatched]}] \
  "[llength $unmatched] constraints match nothing[expr {[llength $unmatched] ? ": [lrange $unmatched 0 4]" : ""}]"

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so the gated registers are unclocked in the shift mode. only
# the functional mode is held to this check, and sign-off times the rest.
if {$mode eq "func"} {
  set findings [sta::check_timing_cmd 0 0 0 0 1 0 0]
  set endpoints [concat {*}[lmap finding $findings { lrange $finding 1 end }]]
  verdict unconstrained/$mode [expr {![llength $endpoints]}] \
    "[llength $endpoints] unconstrained endpoints[expr {[llength $endpoints] ? ": [lrange $endpoints 0 4]" : ""}]"
}
if {$mode ne "func"} {
  exit [expr {$failures > 0}]
}

# macros
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal {}
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
}
verdict macros [expr {![llength $illegal]}] "[llength $macros] macros, [llength $illegal] unplaced or outside the core"

# supplies
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins on no supply net[expr {[llength $loose] ? ": [lrange $loose 0 4]" : ""}]"
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set pins [expr {$net eq "NULL" ? 0 : [llength [$net getBTerms]]}]
  verdict supply_net/$net_name [expr {$pins > 0}] "$pins block pins"
  # cells are not on their rows yet, so only the grid and the taps are
  # traced here. the supply pins of every cell are checked above.
  if {$pins > 0} {
    set broken [catch {check_power_grid -net $net_name -floorplanning} message]
    verdict grid/$net_name [expr {!$broken}] [expr {$broken ? $message : "the grid and the taps reach the pins"}]
  }
}

exit [expr {$failures > 0}]
