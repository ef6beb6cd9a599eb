# Only the timing exceptions of the partition's constraints are kept. Clocks,
# port delays, drivers, loads and case analysis are the top's, and any
# command not named here stops the read, so that nothing is skipped unseen.
proc read_partition_exceptions {name sdc} {
  set reader [interp create -safe]
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_clock_transition set_propagated_clock set_timing_derate set_case_analysis
                   set_driving_cell set_load set_input_delay set_output_delay set_input_transition
                   set_max_transition set_max_capacitance set_max_fanout} {
    $reader alias $command list
  }
  $reader alias set_units partition_units $name
  $reader alias source partition_source $name
  $reader alias at_mean_arrival list -clock
  foreach {command kind} {get_clocks clock get_ports port get_pins pin get_cells cell} {
    $reader alias $command partition_object $name $kind
  }
  $reader alias all_inputs list [list port * "direction == input"]
  $reader alias all_outputs list [list port * "direction == output"]
  set ::partition_exception_list {}
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    $reader alias $command partition_exception $command
  }

  set channel [open $sdc]
  set text [read $channel]
  close $channel
  if {[catch {$reader eval $text} message]} {
    check_fail $name "cannot read the exceptions of $sdc: $message"
  }
  interp delete $reader
  return $::partition_exception_list
}

proc partition_units {name args} {
  set time [lindex $args [expr {[lsearch -exact $args -time] + 1}]]
  if {[lsearch -exact $args -time] >= 0 && $time ne "ps"} {
    check_fail $name "the partition's constraints are in $time, and the top's in ps"
  }
}

# the constraints source the sign-off's port budget helpers, which no
# exception uses
proc partition_source {name path} {
  if {[file tail $path] ne "sdc.tcl"} {
    check_fail $name "the partition's constraints source $path"
  }
}

# objects as kind, pattern and filter
proc partition_object {name kind args} {
  set filter ""
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -quiet {}
      -filter { set filter [lindex $args [incr index]] }
      default {
        if {[string match -* $word]} {
          check_fail $name "the partition's constraints use get_$kind $word, which the flat check cannot translate"
        }
        lappend patterns {*}$word
      }
    }
  }
  return [lmap pattern $patterns { list $kind $pattern $filter }]
}

proc partition_exception {command args} {
  set exception [dict create command $command flags {} value "" from {} through {} to {}]
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -from - -to {
        dict set exception [string range $word 1 end] [lindex $args [incr index]]
      }
      -through {
        dict lappend exception through [lindex $args [incr index]]
      }
      -setup - -hold - -ignore_clock_latency - -start - -end {
        dict lappend exception flags $word
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          error "$command $word cannot be translated"
        }
        dict set exception value $word
      }
    }
  }
  lappend ::partition_exception_list $exception
  return ""
}

# the partition's lane_rclk is lane_rclk_N at the top
proc flat_clock {name pattern lane} {
  set flat [expr {$pattern eq "lane_rclk" ? "lane_rclk_$lane" : $pattern}]
  set clock [get_clocks -quiet $flat]
  if {$clock eq ""} {
    check_fail $name "the partition's clock $pattern has no clock $flat at the top"
  }
  return $clock
}

# objects of one copy, a port as its boundary pin
proc flat_pins {name objects instance} {
  set pins {}
  foreach object $objects {
    lassign $object kind pattern filter
    set options [expr {$filter eq "" ? {} : [list -filter $filter]}]
    switch -- $kind {
      pin - port { set found [get_pins -quiet {*}$options $instance/$pattern] }
      cell { set found [get_cells -quiet {*}$options $instance/$pattern] }
    }
    if {$found eq ""} { return "" }
    lappend pins {*}$found
  }
  return $pins
}

# exception in the partition's terms
proc exception_text {exception} {
  set words [list [dict get $exception command] {*}[dict get $exception flags]]
  foreach side {from through to} {
    set lists [expr {$side eq "through" ? [dict get $exception through] : [list [dict get $exception $side]]}]
    foreach objects $lists {
      if {[llength $objects]} { lappend words -$side [lmap object $objects { lindex $object 1 }] }
    }
  }
  return [concat $words [dict get $exception value]]
}

proc object_kinds {objects} {
  return [lsort -unique [lmap object $objects { lindex $object 0 }]]
}

# One exception of the partition, as the arguments of the same command for one
# copy. A port of the partition becomes a -through its boundary pin. In
# OpenSTA's order of precedence that ranks the exception below any of the
# top's on the same path that names a clock, pin or port, so the top's
# constraints govern the paths that cross the boundary. An exception between clocks alone keeps its rank, and is held
# to the copy by the copy's own lane clock on one side; between two shared
# clocks it would reach the top's own paths, and fails.
proc flat_exception {name exception instance lane} {
  set words [dict get $exception flags]
  set leading {}
  set trailing {}
  set objects_named 0
  set own_clock 0
  set ports {}
  foreach side {from to} {
    set objects [dict get $exception $side]
    if {![llength $objects]} continue
    set kinds [object_kinds $objects]
    if {[llength $kinds] > 1} {
      return [list error "-$side mixes [join $kinds { and }]"]
    }
    if {$kinds eq "clock"} {
      set clocks [lmap object $objects { flat_clock $name [lindex $object 1] $lane }]
      if {[lsearch -exact [lmap clock $clocks { get_full_name $clock }] lane_rclk_$lane] >= 0} { set own_clock 1 }
      lappend words -$side $clocks
      continue
    }
    set pins [flat_pins $name $objects $instance]
    if {$pins eq ""} {
      return [list error "-$side [lmap object $objects { lindex $object 1 }] finds no pin of $instance"]
    }
    set objects_named 1
    if {$kinds ne "port"} {
      lappend words -$side $pins
      continue
    }
    lappend ports {*}$pins
    if {$side eq "from"} {
      set leading [list -through $pins]
    } else {
      set trailing [list -through $pins]
    }
  }
  set throughs {}
  foreach objects [dict get $exception through] {
    set pins [flat_pins $name $objects $instance]
    if {$pins eq ""} {
      return [list error "-through [lmap object $objects { lindex $object 1 }] finds no pin of $instance"]
    }
    lappend throughs -through $pins
    lappend ports {*}[flat_pins $name [lsearch -all -inline -index 0 $objects port] $instance]
    set objects_named 1
  }
  if {!$objects_named && !$own_clock} {
    return [list error "names only clocks that the top shares between copies"]
  }
  lappend words {*}[concat $leading $throughs $trailing]
  if {[dict get $exception value] ne ""} { lappend words [dict get $exception value] }
  return [list ok $words $ports]
}

# How the top holds a partition input constant, or "" where it does not: the
# net outside the copy is driven by tie cells alone, or is a constant of the
# netlist without a driver. Case analysis does not count, since it holds the
# port in one mode only.
proc held_constant {pin} {
  if {[get_property $pin direction] ne "input"} { return "" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} { return "" }
  set drivers [sta::net_driver_pins $net]
  if {![llength $drivers]} {
    foreach other [get_pins -quiet -of_objects $net] {
      if {[sta::pin_case_logic_value $other] ne "X"} { return "" }
    }
    set value [sta::pin_sim_logic_value $pin]
    return [expr {$value in {0 1} ? "constant $value" : ""}]
  }
  set ties {}
  foreach driver $drivers {
    if {[get_property $driver is_port]} { return "" }
    set cell [get_cells -of_objects $driver]
    set port [get_lib_pins -quiet -of_objects [get_lib_cells -of_objects $cell] \
                -filter "name == [get_property $driver lib_pin_name]"]
    if {$port eq "" || [$port function] ni {0 1}} { return "" }
    lappend ties "[get_full_name $cell] ([get_property $cell ref_name])"
  }
  return "tie [join $ties {, }]"
}

# An exception without a path is accepted only where it names partition
# ports and the top holds every one of them constant, as it does the lane
# number strap. Returns 1 and the reason for each port, or 0 and why not.
proc constant_ports {instance ports} {
  if {![llength $ports]} { return [list 0 "names no port"] }
  set reasons {}
  foreach pin $ports {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set reason [held_constant $pin]
    if {$reason eq ""} { return [list 0 "$port is not held constant at the top"] }
    lappend reasons "$port by $reason"
  }
  return [list 1 $reasons]
}

# A path matches whatever its check, so a -hold exception also matches a
# path that has only a recovery check.
proc exception_paths {words} {
  set selection {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    if {$word in {-from -to -through}} {
      lappend selection $word [lindex $words [incr index]]
    }
  }
  return [concat $selection [list -path_delay min_max]]
}

# Returns the number of exceptions applied to the copies and those that find
# no object or no path, which fail the check after the timing is reported.
proc apply_partition_exceptions {name sdc instances} {
  set exceptions [read_partition_exceptions $name $sdc]
  if {![llength $exceptions]} {
    check_fail $name "no timing exception found in $sdc"
  }

  set applied {}
  set unmatched {}
  foreach instance $instances {
    set path [get_full_name $instance]
    if {![regexp {(\d+)$} $path -> lane]} {
      check_fail $name "cannot tell the lane of $path"
    }
    # lane clock of this copy alone
    set outside {}
    if {[get_clocks -quiet lane_rclk_$lane] ne ""} {
      set outside [lmap cell [all_registers -clock lane_rclk_$lane -cells] {
        expr {[string match $path/* [get_full_name $cell]] ? [continue] : [get_full_name $cell]}
      }]
    }
    if {[llength $outside]} {
      check_fail $name "lane_rclk_$lane clocks [llength $outside] registers outside $path, first [lindex $outside 0]"
    }
    foreach exception $exceptions {
      set command [dict get $exception command]
      lassign [flat_exception $name $exception $path $lane] status words ports
      if {$status ne "ok"} {
        lappend unmatched "$path: [exception_text $exception]: $words"
        continue
      }
      $command {*}$words
      lappend applied [list $path [exception_text $exception] $words $ports]
    }
  }

  # paths of each exception, before the false paths for both checks
  set matched 0
  set constant {}
  foreach entry $applied {
    lassign $entry path text words ports
    set paths [find_timing_paths {*}[exception_paths $words] -unconstrained -group_path_count 1]
    if {[llength $paths]} {
      incr matched
      continue
    }
    lassign [constant_ports $path $ports] held reasons
    if {$held} {
      lappend constant "$path: $text: no path, held constant at the top: [join $reasons {, }]"
    } else {
      lappend unmatched "$path: $text: no path, $reasons"
    }
  }
  release_false_paths
  set total [expr {[llength $exceptions] * [llength $instances]}]
  puts "partition exceptions: [llength $exceptions] in [file tail $sdc], $total for [llength $instances] copies, $matched match, [llength $constant] on ports held constant at the top"
  foreach line $constant {
    puts "  accepted: $line"
  }
  foreach line $unmatched {
    puts "  unmatched: $line"
  }
  return [list $total $unmatched]
}
