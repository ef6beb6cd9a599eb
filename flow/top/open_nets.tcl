# Nets without a wire. A net of one top port and one partition pin whose
# shapes coincide needs none: the partitions stand on the die's south edge,
# and their lane_data, lane_rclk and lane_rst_n pins lie exactly under the
# top's pins, which the router leaves alone and design_is_routed counts as
# unrouted (176 nets, run top-droute-2).
proc boxes_meet {a b} {
  return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

proc abutted {net} {
  if {[llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    return 0
  }
  set iterm_box [[lindex [$net getITerms] 0] getBBox]
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[boxes_meet $box $iterm_box]} {
        return 1
      }
    }
  }
  return 0
}

# returns the names of the nets left open and the number joined by abutment
proc open_nets {block} {
  set unrouted {}
  set abutted_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[abutted $net]} {
      incr abutted_nets
      continue
    }
    lappend unrouted [$net getName]
  }
  return [list $unrouted $abutted_nets]
}
