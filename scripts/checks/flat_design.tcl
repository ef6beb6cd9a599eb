source [file join [file dirname [info script]] .. clock_gate_liberty.tcl]

proc check_fail {name reason} {
  puts "CHECK FAIL $name: $reason"
  exit 1
}

proc input_file {name variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    check_fail $name "$variable is not set"
  }
  set path $::env($variable)
  if {![file readable $path]} {
    check_fail $name "$variable names $path, which cannot be read"
  }
  return $path
}

proc setting {variable default} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    return $::env($variable)
  }
  return $default
}

# A false path for both checks hides its paths from every later search,
# unconstrained ones too. Such false paths are held back while the check
# looks for the paths of each exception, and set afterwards; OpenSTA ranks
# exceptions by their form, not by their order.
proc defer_false_paths {} {
  set ::flat_deferred {}
  rename ::set_false_path ::flat_set_false_path
  proc ::set_false_path {args} {
    if {"-setup" in $args || "-hold" in $args} {
      return [uplevel 1 [list ::flat_set_false_path {*}$args]]
    }
    lappend ::flat_deferred $args
    return ""
  }
}

proc release_false_paths {} {
  if {![info exists ::flat_deferred]} { return 0 }
  rename ::set_false_path ""
  rename ::flat_set_false_path ::set_false_path
  foreach words $::flat_deferred {
    set_false_path {*}$words
  }
  return [llength $::flat_deferred]
}

# Both levels' netlists, linked at the top, with each level's parasitics and
# the top's constraints of one mode, at one corner.
proc read_flat_design {name} {
  set corner [setting CHECK_CORNER SS]
  if {$corner ni {SS TT FF}} {
    check_fail $name "CHECK_CORNER is $corner, expected SS, TT or FF"
  }
  set top_netlist [input_file $name CHECK_TOP_NETLIST]
  set lane_netlist [input_file $name CHECK_LANE_NETLIST]
  set top_spef [input_file $name CHECK_TOP_SPEF]
  set lane_spef [input_file $name CHECK_LANE_SPEF]
  set sdc [input_file $name CHECK_SDC]
  set top [setting CHECK_TOP warp_engine]
  set lane [setting CHECK_LANE warp_lane]
  set ::flat_lane_master $lane
  set lane_count [setting CHECK_LANE_COUNT 8]

  # kit libraries of the corner, all three flavours, and the banks; the kit's
  # Liberty gives some timing groups on output pins, which OpenSTA warns of
  suppress_msg 1212
  set folder [setting CHECK_LIB_DIR $::env(FLOW_HOME)/platforms/asap7/lib/NLDM]
  set gates 0
  foreach vt {R L SL} {
    foreach file [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      set path $folder/asap7sc7p5t_$file
      if {![file readable $path]} { check_fail $name "missing Liberty $path" }
      if {[info exists ::flat_open_gates] && [string match SEQ_* $file]} {
        lassign [clock_gate_liberty $path [setting CHECK_BUILD build/checks]] copy count
        if {!$count} { check_fail $name "no clock gate cell in $path" }
        read_liberty $copy
        file delete $copy
        incr gates $count
      } else {
        read_liberty $path
      }
    }
  }
  if {[info exists ::flat_open_gates]} {
    puts "clock gates: $gates ICG cells read with their clock arcs free of conditions"
  }
  foreach macro {fakeram_256x128 fakeram7_256x32} {
    set path $folder/$macro.lib
    if {![file readable $path]} { check_fail $name "missing Liberty $path" }
    read_liberty $path
  }

  read_verilog $top_netlist
  read_verilog $lane_netlist
  link_design $top

  set instances [get_cells -filter "ref_name == $lane"]
  if {[llength $instances] != $lane_count} {
    check_fail $name "found [llength $instances] instances of $lane in $top, expected $lane_count"
  }
  foreach instance $instances {
    if {![get_property $instance is_hierarchical]} {
      check_fail $name "[get_full_name $instance] is not linked to the netlist of $lane"
    }
  }

  read_spef $top_spef
  set ::flat_top_missing [top_missing_parasitics $name $instances]
  lappend ::flat_top_missing {*}[partition_port_parasitics $name $lane_spef [lindex $instances 0]]
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $lane_spef
  }

  # the SDC reads its port budgets against the built tree
  set ::clock_tree_built 1
  if {[info exists ::flat_defer_false_paths]} { defer_false_paths }
  read_sdc $sdc
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }

  puts "design $top with [llength $instances] x $lane, corner $corner, mode [setting CHECK_MODE func]"
  return $instances
}

# Drivers of loaded nets that the parasitics left out, and drivers whose
# parasitics stop short of some load, each with the net that it drives.
# OpenSTA gives them only in its report, so the report is read back from a
# file. Drivers that drive no load are left out, and so are drivers inside
# the copies named in skipped.
proc annotation_report {name {skipped {}}} {
  set folder [setting CHECK_BUILD build/checks]
  file mkdir $folder
  set report $folder/annotation_[pid].txt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set lines [split [read $channel] "\n"]
  close $channel
  if {[info exists ::env(CHECK_LIST_ANNOTATION)]} {
    file copy -force $report $folder/annotation.txt
  }
  file delete $report

  set found [dict create unannotated {} partial {}]
  set section ""
  set driver_indent -1
  foreach line $lines {
    if {[regexp {^Found \d+ unannotated} $line]} { set section unannotated; set driver_indent -1; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; set driver_indent -1; continue }
    set driver [string trim $line]
    if {$driver eq "" || $section eq ""} continue
    if {[string first / $driver] > 0 && [lindex [split $driver /] 0] in $skipped} continue
    # the report lists each driver, and under it, indented further, the pins
    # of its net that lack parasitics; the net is judged by its driver
    regexp {^(\s*)} $line -> indent
    if {$driver_indent < 0} { set driver_indent [string length $indent] }
    if {[string length $indent] > $driver_indent} continue
    # a driver is a pin or a top port; a port's net goes by the port's name,
    # since get_nets takes no port in -of_objects
    set pin [get_pins -quiet $driver]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $driver] ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      check_fail $name "cannot find driver $driver of the annotation report"
    }
    if {$net eq "" || $net eq "NULL"} continue
    lassign [flat_net $net] loads out_ports in_ports
    if {[llength $loads] == 0 && [llength $out_ports] == 0} continue
    dict lappend found $section [list $driver $net $loads $out_ports $in_ports]
  }
  if {$section eq ""} { check_fail $name "cannot read the parasitic annotation report" }
  return $found
}

# Leaf loads and top ports of a net across the partition boundary: a
# boundary pin joins the net outside a copy to the one inside, which has the
# port's name.
proc flat_net {net} {
  set pending [list $net]
  set seen {}
  set loads {}
  set out_ports {}
  set in_ports {}
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set key [get_full_name $current]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    lappend loads {*}[get_pins -quiet -of_objects $current -filter "direction == input && is_hierarchical == 0"]
    lappend out_ports {*}[get_ports -quiet -of_objects $current -filter "direction == output"]
    lappend in_ports {*}[get_ports -quiet -of_objects $current -filter "direction == input"]
    foreach boundary [get_pins -quiet -of_objects $current -filter "is_hierarchical == 1"] {
      set outside [get_nets -quiet -of_objects $boundary]
      if {$outside ne "" && [get_full_name $outside] ne $key} {
        lappend pending $outside
      } else {
        lappend pending {*}[get_nets -quiet [get_full_name $boundary]]
      }
    }
  }
  return [list $loads $out_ports $in_ports]
}

# A net joined by abutment: a top input port whose every load lies in one
# partition copy. The partition's pin lies under the top's pin, so the top
# has no wire on the net and its SPEF no entry, and the partition's SPEF
# annotates the rest.
proc joined_by_abutment {loads out_ports in_ports} {
  if {[llength $out_ports] || [llength $in_ports] != 1} {
    return 0
  }
  set copies [lsort -unique [lmap load $loads { lindex [split [get_full_name $load] /] 0 }]]
  return [expr {[llength $copies] == 1 && [get_cells -quiet [lindex $copies 0] -filter "ref_name == $::flat_lane_master"] ne ""}]
}

# Top drivers that the top's parasitics leave out, read before the
# partition's parasitics. Once those are read, OpenSTA takes a copy's
# network for the whole of a net that crosses into the copy, so a top
# segment without parasitics would no longer show.
proc top_missing_parasitics {name instances} {
  set copies [lmap instance $instances { get_full_name $instance }]
  set missing {}
  foreach entry [dict get [annotation_report $name $copies] unannotated] {
    lassign $entry driver net loads out_ports in_ports
    if {[joined_by_abutment $loads $out_ports $in_ports]} continue
    lappend missing $driver
  }
  return $missing
}

# Ports of the partition whose net inside has no entry in the partition's
# SPEF. Once the top's parasitics are read, OpenSTA takes the top's network
# for the whole of such a net, so the report would not show them.
proc partition_port_parasitics {name spef instance} {
  set channel [open $spef]
  set names {}
  set nets {}
  set section ""
  while {[gets $channel line] >= 0} {
    if {[string match {\*NAME_MAP*} $line]} { set section map; continue }
    if {$section eq "map" && [regexp {^\*(\d+)\s+(\S+)} $line -> index net]} {
      dict set names *$index [string map {\\ {}} $net]
      continue
    }
    if {[regexp {^\*D_NET\s+(\S+)} $line -> net]} {
      set section nets
      if {[dict exists $names $net]} { set net [dict get $names $net] }
      dict set nets [string map {\\ {}} $net] 1
    }
  }
  close $channel
  if {![dict size $nets]} { check_fail $name "$spef holds no net" }

  set path [get_full_name $instance]
  set missing {}
  foreach boundary [get_pins -quiet -of_objects $instance] {
    set port [string range [get_full_name $boundary] [string length $path/] end]
    set inside [get_nets -quiet $path/$port]
    if {$inside eq "" || ![llength [get_pins -quiet -of_objects $inside -filter "is_hierarchical == 0"]]} continue
    if {![dict exists $nets $port]} { lappend missing "[get_property $instance ref_name] port $port" }
  }
  return $missing
}

# Drivers without parasitics once every level's parasitics are read, and
# those found before.
proc missing_parasitics {name} {
  set found [annotation_report $name]
  set unannotated $::flat_top_missing
  set partial {}
  foreach section {unannotated partial} {
    foreach entry [dict get $found $section] {
      lassign $entry driver net loads out_ports in_ports
      if {$section eq "partial" && [joined_by_abutment $loads $out_ports $in_ports]} continue
      # the same net seen from inside the copy: its load's net reaches the
      # copy's boundary pin, whose net above is such a port's
      if {$section eq "partial"} {
        set joined 0
        foreach boundary [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"] {
          set above [get_nets -quiet -of_objects $boundary]
          if {$above eq "" || [get_full_name $above] eq [get_full_name $net]} continue
          if {[joined_by_abutment {*}[flat_net $above]]} { set joined 1 }
        }
        if {$joined} continue
      }
      if {$driver ni $unannotated} { lappend $section $driver }
    }
  }
  if {[info exists ::env(CHECK_LIST_ANNOTATION)]} {
    puts "unannotated: [lrange $unannotated 0 19]"
    puts "partial: [lrange $partial 0 39]"
  }
  return [list $unannotated $partial]
}
