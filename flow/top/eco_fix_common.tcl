# Procedures of the repair sessions on the routed top (eco_fix_shift.tcl,
# eco_fix.tcl).

proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Extraction of the routed wires with the cut resistances of the platform's
# RC file, which the extraction rules leave at zero: the platform states
# them in kilohms a cut for the estimate, the technology takes ohms.
proc eco_fix_extract {spef} {
  global platform
  set rc [open $platform/setRC.tcl]
  set cuts 0
  foreach line [split [read $rc] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
      set layer [[ord::get_db_tech] findLayer $via]
      if {$layer eq "NULL"} {
        error "eco_fix: the platform's RC file names the cut layer $via, which the technology lacks"
      }
      $layer setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $rc
  if {$cuts < 7} {
    error "eco_fix: $cuts cut resistances in $platform/setRC.tcl"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Placement estimates first, so that nets made later or left out of the
# file are estimated instead of taken as wireless, then the extracted
# parasitics for both corners. Cells or nets made through the database after
# an estimate stop the timer (EST-0104), so each such edit is followed by a
# new call.
proc eco_fix_read_parasitics {spef} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
}

proc eco_fix_dont_use {} {
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]
}

# each cell's master and location, and each net's pins
proc eco_fix_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}
proc eco_fix_net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
proc eco_fix_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      dict set pins [$net getName] [eco_fix_net_pins $net]
    }
  }
  return $pins
}

# The lists hold names, since a cell locked here may be removed before it is
# unlocked.
proc eco_fix_lock_all {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked [$inst getName]
    }
  }
  return $locked
}
proc eco_fix_unlock {locked} {
  set block [ord::get_db_block]
  foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# legalizing with the cells that were there before, unresized, locked, so
# that only new and resized cells move
proc eco_fix_legalize {before_cells} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
  detailed_placement
  eco_fix_unlock $locked
  check_placement -verbose
}

# nets to route again: every net of a new, resized or moved cell, and every
# net that gained or lost a pin
proc eco_fix_touched {before_cells before_pins} {
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![dict exists $before_pins [$net getName]] || [dict get $before_pins [$net getName]] ne [eco_fix_net_pins $net]} {
      dict set touched [$net getName] 1
    }
  }
  return $touched
}

proc eco_fix_median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [expr {($count % 2) ? [lindex $values [expr {$count / 2}]] \
    : ([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

# Hold repair by buffers in front of each endpoint under the margin, at its
# pin, as many as its slack needs at the step, in up to three rounds; the
# step is then the median gain a buffer of the endpoints that took two or
# more. The resizer's own hold repair made no progress on the partitions'
# window-bus pins on these parasitics and then stopped on RSZ-3006
# (top-eco-fix-shift-2). Returns the number of buffers.
proc eco_fix_hold {prefix margin step before_cells spef report} {
  set cell BUFx2_ASAP7_75t_R
  set count_all 0
  for {set round 0} {$round < 3} {incr round} {
    set path_ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
    puts $report [format "hold round %d: %d endpoints under %.1f ps" $round [llength $path_ends] $margin]
    if {![llength $path_ends]} break
    set added {}
    foreach path_end $path_ends {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set count [expr {int(ceil(($margin - $slack) / $step))}]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $cell -load_pins [list $pin] -location [list $x $y] \
          -buffer_name ${prefix}_${count_all}_cell -net_name ${prefix}_$count_all
        incr count_all
      }
      lappend added [list $pin $slack $count]
    }
    eco_fix_legalize $before_cells
    eco_fix_read_parasitics $spef
    set gains {}
    foreach entry $added {
      lassign $entry pin slack count
      if {$count >= 2} {
        set path_end [lindex [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] 0]
        lappend gains [expr {([get_property $path_end slack] - $slack) / $count}]
      }
    }
    if {[llength $gains]} {
      set step [expr {max(4.0, [eco_fix_median $gains])}]
    }
    puts $report [format "hold round %d: %d buffers in all, step %.1f ps" $round $count_all $step]
    flush $report
  }
  return $count_all
}

# The placement estimate's signal wire capacitance, scaled to the
# extraction: over the database's signal nets whose pins span more than
# span_um (half-perimeter), the ratio of their extracted wire capacitance to
# their estimated one at SS. On the routed ECO database that ratio was 1.67
# over 12,791 nets above 60 um (probe top-eco-fix-probe-3), from detours and
# from coupling to neighbours, so repairs judged on the platform's value
# fell short once the nets were routed. The resistance keeps the
# platform's value, which is above that of M4 to M7, where the repair's
# long nets are routed. Returns the ratio.
proc eco_fix_calibrate {spef span_um} {
  global platform
  set rc [open $platform/setRC.tcl]
  set text [read $rc]
  close $rc
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $text -> resistance capacitance]} {
    error "eco_fix: no signal wire values in $platform/setRC.tcl"
  }
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set box [$net getTermBBox]
    if {([$box dx] + [$box dy]) > [ord::microns_to_dbu $span_um]} {
      lappend names [$net getName]
    }
  }
  set scene [sta::find_scene SS]
  proc wire_caps {names scene} {
    set caps {}
    foreach name $names {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        error "eco_fix: the timer has no net $name"
      }
      lappend caps [sta::Net_wire_capacitance $net $scene max]
    }
    return $caps
  }
  estimate_parasitics -placement
  set estimated [tcl::mathop::+ {*}[wire_caps $names $scene]]
  read_spef -corner SS $spef
  set extracted [tcl::mathop::+ {*}[wire_caps $names $scene]]
  if {!([llength $names] && $estimated > 0 && $extracted > 0)} {
    error "eco_fix: no calibration from [llength $names] nets ($estimated F estimated, $extracted F extracted)"
  }
  set ratio [expr {$extracted / $estimated}]
  set_wire_rc -signal -resistance $resistance -capacitance [expr {$capacitance * $ratio}]
  return [list $ratio [llength $names]]
}
