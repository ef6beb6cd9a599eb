# The tree is built at the slow corner alone, as the partition's is: with the
# fast corner loaded too, the builder finds no master for its dummy loads.
source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/3_2_place.odb
source $::env(TOP_FLOW)/rc.tcl
read_sdc constraints/warp_engine.func.sdc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

# The platform estimates clock wires at 51 ohm/um, the M1 and M2 figure. The
# tree is routed on M4 to M7, so it is estimated with M5.
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc place_cell {inst x y} {
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
}

# partition latency
# The top is balanced to the partition's own core_clk insertion as its view
# states it. A view written before the partition's tree is built states the
# delay of an unbuffered net, well over 1 ns, and the budget is used instead.
set lane_budget 250.0
set lane_latency $lane_budget
set lane_source budget
if {$::env(TOP_LANE_LIB) ne ""} {
  set liberty [open $::env(TOP_LANE_LIB)]
  set text [read $liberty]
  close $liberty
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  if {$start >= 0 && [regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> stated]} {
    if {$stated <= 2 * $lane_budget} {
      set lane_latency $stated
      set lane_source view
    } else {
      puts "cts: the partition view states $stated ps of core_clk insertion, from before its tree; the budget of $lane_budget ps is used"
    }
  }
}
# The partitions' flops spread below their latest insertion, so the top's
# own sinks are aimed at the middle of that spread.
set lane_spread 25.0
set lane_offset [expr {$lane_latency - $lane_spread}]
puts "cts: partition core_clk insertion $lane_latency ps, top sinks aimed $lane_offset ps after the partition pins"
odb::dbStringProperty_create [ord::get_db_block] core_clk_lane_insertion "$lane_latency $lane_source"

# sinks of the core_clk port
set port [$block findBTerm core_clk]
set port_net [$port getNet]
set lane_pins {}
set core_inputs {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] eq [$db findMaster warp_lane]} {
    lappend lane_pins $iterm
  } else {
    lappend core_inputs $iterm
  }
}
if {[llength $lane_pins] != 8 || [llength $core_inputs] != 1} {
  error "cts: core_clk reaches [llength $lane_pins] partition pins and [llength $core_inputs] other pins, expected 8 and the clock multiplexer"
}
set mux_input [lindex $core_inputs 0]
set mux [$mux_input getInst]
set core_net [[$mux findITerm Y] getNet]

# drive point: over the middle of the partition pins, halfway up the band
set xs [lmap iterm $lane_pins { lindex [pin_location $iterm] 0 }]
set lane_pin_y [lindex [pin_location [lindex $lane_pins 0]] 1]
set bank_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  um [[$inst getBBox] yMin]
}]]
set drive_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set drive_y [expr {($lane_pin_y + $bank_bottom) / 2}]

# bank branch
# The builder puts SRAMs on one macro tree with the partitions, away from the
# registers. They get a branch of their own instead, from a root on the
# multiplexer output, which is hung at the top of the register tree after it
# is built and then set against the registers.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  if {[$iterm getNet] ne $core_net} {
    error "cts: [$inst getName] is not clocked by the core clock multiplexer"
  }
  $iterm disconnect
  lappend srams $iterm
}
puts "cts: [llength $srams] SRAM clock pins on a branch of their own"

# trunk
# It runs down the west edge on M7 and east along the band on M6 to the drive
# point, from SLVT buffers about 130 um apart. M6 and M7 allow only odd
# multiples of their minimum width, and 0.16 um is the first wide step of
# their width tables, so the trunk rule is that width at double spacing.
set trunk_buffer BUFx16f_ASAP7_75t_SL
create_ndr -name core_clk_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule core_clk_trunk]

set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]
set west_x [expr {$port_x + 4.0}]
set drop [expr {$port_y - $drive_y}]
set run [expr {$drive_x - $west_x}]
set length [expr {$drop + $run}]
set stages [expr {int(ceil($length / 150.0))}]

foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
set previous $port_net
for {set stage 0} {$stage < $stages} {incr stage} {
  set distance [expr {$length * $stage / $stages}]
  if {$distance <= $drop} {
    set x $west_x
    set y [expr {$port_y - 2.0 - $distance}]
  } else {
    set x [expr {$west_x + $distance - $drop}]
    set y $drive_y
  }
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] core_clk_trunk_$stage]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $previous
  set previous [odb::dbNet_create $block core_clk_trunk_$stage]
  $previous setSigType CLOCK
  [$buffer findITerm Y] connect $previous
  $previous setNonDefaultRule $trunk_rule
}

# drive point: one root for the partitions and one for the multiplexer
proc add_root {name net x y} {
  global db block trunk_buffer trunk_rule
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set lane_net [add_root core_clk_lanes_root $previous $drive_x $drive_y]

# partition branch
# The partition pins stand at one pitch along the band, so a binary tree of
# equal buffers and wide wires along the band reaches all eight at one depth.
proc lane_branch {input pins name} {
  global drive_y trunk_rule
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set output [add_root $name $input $x $drive_y]
  $output setNonDefaultRule $trunk_rule
  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $output
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  lane_branch $output [lrange $pins 0 [expr {$half - 1}]] ${name}0
  lane_branch $output [lrange $pins $half end] ${name}1
}
set lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}
}}} $lane_pins]
lane_branch $lane_net [lrange $lane_pins 0 3] core_clk_lanes_0
lane_branch $lane_net [lrange $lane_pins 4 7] core_clk_lanes_1
set core_root_net [add_root core_clk_core_root $previous [expr {$drive_x + 3.0}] $drive_y]
$mux_input connect $core_root_net
$lane_net setNonDefaultRule $trunk_rule

# The multiplexer and its select logic move to the drive point, so that the
# register tree starts there.
set mux_prefix [file dirname [$mux getName]]
foreach inst [$block getInsts] {
  if {[file dirname [$inst getName]] eq $mux_prefix} {
    place_cell $inst [expr {$drive_x + 6.0}] [expr {$drive_y + 1.0}]
  }
}

# The banks stand in a regular array, so their branch is a tree of equal
# buffers that halves the pins along the longer side at each level.
proc bank_branch {input pins name} {
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set output [add_root $name $input [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}]]
  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $output
    }
    return
  }
  set axis [expr {$high_x - $low_x >= $high_y - $low_y ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] < [lindex [pin_location $b] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $pins] / 2}]
  bank_branch $output [lrange $pins 0 [expr {$half - 1}]] ${name}0
  bank_branch $output [lrange $pins $half end] ${name}1
}
bank_branch $core_net $srams core_clk_banks
puts [format "cts: trunk of %d %s over %.0f um from (%.1f, %.1f) to the drive point (%.1f, %.1f)" \
  $stages $trunk_buffer $length $port_x $port_y $drive_x $drive_y]

# nets for the builder
# With the trunk and the partition and bank branches built by hand, the
# builder is given every other clock net, so that it does not buffer them
# again: the multiplexer outputs, every clock gate output and the ring clock.
proc is_leaf {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match fakeram* $name] || $name eq "warp_lane" || [string match {*DFF*} $name] \
    || [string match {SDF*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]}]
}
set tree_nets {}
set pending [list $core_net [[$block findBTerm ring_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[lsearch -exact $tree_nets $net] >= 0} continue
  set leaves 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[is_leaf $inst]} {
      incr leaves
      continue
    }
    if {[string match core_clk_* [$inst getName]]} continue
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$leaves} {
    lappend tree_nets $net
  }
}
puts "cts: [llength $tree_nets] nets for the builder"

# ungated core_clk flops
set core_flops {}
foreach iterm [$core_net getITerms] {
  if {[string match {SDF*} [[[$iterm getInst] getMaster] getName]]} {
    lappend core_flops $iterm
  }
}

# The trunk and the branch roots are kept from the later repairs.
proc keep_trunk {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match core_clk_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
  }
}

# tree
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 50 \
  -no_insertion_delay \
  -obstruction_aware \
  -balance_levels

# The builder can hang a cluster on a branch point a few hundred um away.
# Such nets get repeaters; the hand-built nets are all shorter than the limit.
repair_clock_nets -max_wire_length 250

# The bank root goes to the top of the register tree, where the builder's
# first buffer takes the multiplexer output.
set bank_input [[$block findInst core_clk_banks] findITerm A]
$bank_input disconnect
$bank_input connect $core_net

# legalize
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# clock gates
# The builder does not balance a gated branch against the free ones, so the
# flops behind a gate come one gate and one subtree late. Each gate is hung
# higher up the register tree, on the net whose arrival takes that back.
proc gated_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set output [[$iterm getInst] getFirstOutput]
      if {[is_leaf [$iterm getInst]]} {
        lappend pins [pin_of $iterm]
      } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $pins
}
set free_pins [lmap iterm $core_flops { pin_of $iterm }]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
# The new wire to a gate costs some of the gain, so a second pass moves the
# gates that are still late one step further.
for {set pass 0} {$pass < 2} {incr pass} {
  set free_mean [mean [arrivals $free_pins]]
  foreach gate $gates {
    set clock_input [$gate findITerm CLK]
    set late [expr {[mean [arrivals [gated_pins [[$gate findITerm GCLK] getNet]]]] - $free_mean}]
    set now [get_property [pin_of $clock_input] arrival_max_rise]
    set best [$clock_input getNet]
    set best_error $late
    set net $best
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {[$net getFirstOutput] eq "NULL"} break
      set source [[$net getFirstOutput] getInst]
      set gain [expr {$now - [get_property [get_pins [$source getName]/Y] arrival_max_rise]}]
      if {abs($late - $gain) < abs($best_error)} {
        set best $net
        set best_error [expr {$late - $gain}]
      }
    }
    if {$best ne [$clock_input getNet]} {
      $clock_input disconnect
      $clock_input connect $best
    }
    puts [format "cts: gate %s %.1f ps late, hung on %s" [$gate getName] $late [$best getName]]
  }
  estimate_parasitics -placement
}

# balance
# The bank branch and the partition branch are set against the register tree
# by buffers in front of their roots, or in front of the multiplexer when the
# registers come early. Each step is measured, since a buffer's delay depends
# on its neighbours.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *] -filter "name == core_clk"]
set flop_clock_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == CLK"]
proc lead {} {
  global lane_clock_pins flop_clock_pins lane_offset
  return [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $lane_clock_pins]] - $lane_offset}]
}
proc remove_delay {root_name} {
  set block [ord::get_db_block]
  set input [[$block findInst $root_name] findITerm A]
  set buffer [[[$input getNet] getFirstOutput] getInst]
  if {![string match core_clk_delay_* [$buffer getName]]} {
    return 0
  }
  set net [[$buffer findITerm A] getNet]
  set output [$input getNet]
  $input disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $input connect $net
  estimate_parasitics -placement
  return 1
}
proc add_delay {root_name count} {
  global db block delay_count
  set root [$block findInst $root_name]
  set input [$root findITerm A]
  $root setDoNotTouch false
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    $net setDoNotTouch false
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] core_clk_delay_$delay_count]
    lassign [$root getLocation] root_x root_y
    place_cell $buffer [um $root_x] [um $root_y]
    set output [odb::dbNet_create $block core_clk_delay_$delay_count]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    incr delay_count
  }
  detailed_placement
  estimate_parasitics -placement
}
set delay_count 0
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

# banks against the registers; their branch is the shallower one
set step 30.0
for {set round 0} {$round < 4} {incr round} {
  set gap [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $sram_clock_pins]]}]
  set count [expr {min(int(round($gap / $step)), 16)}]
  puts [format "cts: banks round %d, registers %.1f ps, banks %.1f ps, %d buffers of about %.1f ps" \
    $round [mean [arrivals $flop_clock_pins]] [mean [arrivals $sram_clock_pins]] $count $step]
  if {$count < 0 && [remove_delay core_clk_banks]} continue
  if {$count <= 0} break
  add_delay core_clk_banks $count
  set step [expr {($gap - [mean [arrivals $flop_clock_pins]] + [mean [arrivals $sram_clock_pins]]) / $count}]
}

# partitions against the registers
set step 30.0
for {set round 0} {$round < 4} {incr round} {
  set gap [lead]
  set count [expr {min(int(round(abs($gap) / $step)), 16)}]
  puts [format "cts: partitions round %d, partition pins %.1f ps, registers %.1f ps, %.1f ps from their aim, %d buffers of about %.1f ps" \
    $round [mean [arrivals $lane_clock_pins]] [mean [arrivals $flop_clock_pins]] $gap $count $step]
  if {$count == 0} break
  add_delay [expr {$gap < 0 ? "core_clk_core_root" : "core_clk_lanes_root"}] $count
  set step [expr {abs([lead] - $gap) / $count}]
}
keep_trunk
check_placement -verbose

# tree report
proc spread {name pins} {
  set values [arrivals $pins]
  return [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set report [open $reports/4_cts.rpt w]
puts $report "core_clk at SS, placement parasitics, clock wires as M5, ps from the port"
puts $report [format "%-24s %6s %8s %8s %8s %8s" sinks count min mean max spread]
puts $report [spread "partition pins" $lane_clock_pins]
puts $report [spread "top flops" $flop_clock_pins]
puts $report [spread "SRAM clock pins" $sram_clock_pins]
puts $report "partition insertion $lane_latency ps, aim $lane_offset ps after the partition pins, $delay_count delay buffers"
puts $report "clock buffers [llength [get_cells -filter {ref_name =~ BUF*_SL} clkbuf*]], trunk, branch and delay buffers [llength [get_cells core_clk_*]]"
close $report
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency.rpt
puts "cts: [exec cat $reports/4_cts.rpt]"

write_db $::env(TOP_BUILD)/4_cts.odb
