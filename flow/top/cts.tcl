# The tree is built at the slow corner alone, as the partition's is: with the
# fast corner loaded too, the builder finds no master for its dummy loads.
source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_PLACED_DB)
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

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# partition latency
# The top is balanced to the partition's own core_clk insertion as its view
# states it. A view written before the partition's tree is built states the
# delay of an unbuffered net, well over 1 ns, and the budget is used instead.
set lane_budget 250.0
set lane_range [list $lane_budget $lane_budget]
set lane_source budget
if {$::env(TOP_LANE_LIB) ne ""} {
  set liberty [open $::env(TOP_LANE_LIB)]
  set text [read $liberty]
  close $liberty
  set start [string first {pin("core_clk")} $text]
  set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set stated {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
    if {$start >= 0 && [regexp $pattern $text -> value]} {
      lappend stated $value
    }
  }
  if {[llength $stated] == 2 && [lindex $stated 1] <= 2 * $lane_budget} {
    set lane_range $stated
    set lane_source view
  } else {
    puts "cts: the partition view states {$stated} ps of core_clk insertion, from before its tree; the budget of $lane_budget ps is used"
  }
}
lassign $lane_range lane_early lane_late
set lane_latency [expr {($lane_early + $lane_late) / 2}]
puts [format "cts: partition core_clk insertion %.1f to %.1f ps (%s)" $lane_early $lane_late $lane_source]
odb::dbStringProperty_create $block core_clk_lane_insertion "$lane_late $lane_source $lane_latency"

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

# bank pins
# The builder puts SRAMs on one macro tree with the partitions, away from the
# registers, so the SRAM clock pins get a branch of their own.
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
# It runs down the west edge and east along the band to the drive point, from
# SLVT buffers about 150 um apart. M6 and M7 allow only odd multiples of their
# minimum width, and 0.16 um is the first wide step of their width tables, so
# the trunk rule is that width at double spacing.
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
puts [format "cts: trunk of %d %s over %.0f um from (%.1f, %.1f) to the drive point (%.1f, %.1f)" \
  $stages $trunk_buffer $length $port_x $port_y $drive_x $drive_y]

# drive point: one root for the partitions and one for the multiplexer
set branch_buffer BUFx16f_ASAP7_75t_SL
proc add_buffer {name net x y {master ""}} {
  global db block branch_buffer
  if {$master eq ""} {
    set master $branch_buffer
  }
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  return $output
}
set lane_net [add_buffer core_clk_lanes_root $previous $drive_x $drive_y $trunk_buffer]
$lane_net setNonDefaultRule $trunk_rule
set core_root_net [add_buffer core_clk_core_root $previous [expr {$drive_x + 3.0}] $drive_y $trunk_buffer]
$mux_input connect $core_root_net

# The multiplexer and its select logic move to the drive point, so that the
# register tree starts there.
set mux_prefix [file dirname [$mux getName]]
foreach inst [$block getInsts] {
  if {[file dirname [$inst getName]] eq $mux_prefix} {
    place_cell $inst [expr {$drive_x + 6.0}] [expr {$drive_y + 1.0}]
  }
}

# geometric branch
# A tree of equal buffers that halves its pins along the longer side of their
# box at each level, with a buffer at the middle of each box. It serves the
# partition pins, the bank pins and the register groups alike, and records
# each buffer's parent so that a late group can be hung higher later.
set parent_of {}
proc branch {input pins name {master ""} {rule ""}} {
  global parent_of
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set high_y [tcl::mathfunc::max {*}$ys]
  set output [add_buffer $name $input [expr {($low_x + $high_x) / 2}] [expr {($low_y + $high_y) / 2}] $master]
  dict set parent_of $name $input
  if {$rule ne ""} {
    $output setNonDefaultRule $rule
  }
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
  branch $output [lrange $pins 0 [expr {$half - 1}]] ${name}0 $master $rule
  branch $output [lrange $pins $half end] ${name}1 $master $rule
}

# four-way branch
# The same tree with four children a buffer: the pins are halved along the
# longer side of their box, and each half again along its own longer side.
# The register branch spans the die from the drive point, where a two-way
# tree took six or seven levels of buffers; this one takes three or four,
# each buffer driving four wires of a quarter of its box. The bank branch
# stays two-way: four-way, its 49 pins spread over 186 ps (top-cts-3)
# against 78 ps two-way (top-cts-2).
proc halve {pins} {
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] < [lindex [pin_location $b] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $pins] / 2}]
  return [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
}
proc branch4 {input pins name {master ""}} {
  global parent_of
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set output [add_buffer $name $input $x $y $master]
  dict set parent_of $name $input
  if {[llength $pins] <= 4} {
    foreach iterm $pins {
      $iterm connect $output
    }
    return
  }
  set index 0
  foreach half [halve $pins] {
    foreach quarter [halve $half] {
      if {[llength $quarter] == 1} {
        [lindex $quarter 0] connect $output
      } elseif {[llength $quarter] > 1} {
        branch4 $output $quarter $name$index $master
      }
      incr index
    }
  }
}

# partition branch
# The partition pins stand at one pitch along the band, so the branch reaches
# all eight at one depth, on the trunk rule.
set lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}
}}} $lane_pins]
branch $lane_net [lrange $lane_pins 0 3] core_clk_lanes_0 "" $trunk_rule
branch $lane_net [lrange $lane_pins 4 7] core_clk_lanes_1 "" $trunk_rule

# bank branch, from the multiplexer output
branch $core_net $srams core_clk_banks

# register groups
# The flops, latches and clock gates on the multiplexer output are split by
# location into groups of at most 400 pins and 150 um. Each group is driven
# by a buffer at its middle, the builder makes the group's own tree, and a
# geometric branch joins the group buffers to the multiplexer, so that the
# builder never spans the die.
proc is_leaf {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match fakeram* $name] || $name eq "warp_lane" || [string match {*DFF*} $name] \
    || [string match {SDF*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]}]
}
set register_pins {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  if {[string match core_clk_* [[$iterm getInst] getName]]} continue
  lappend register_pins $iterm
}
proc split_groups {pins} {
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= 400 && $width + $height <= 150.0} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] < [lindex [pin_location $b] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_groups [lrange $pins 0 [expr {$half - 1}]]] [split_groups [lrange $pins $half end]]]
}
# Clock gates form groups of their own, since their flops come one gate and
# one subtree later than the free ones and are hung higher up after the tree.
set gate_pins {}
set free_pins {}
foreach iterm $register_pins {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}
set groups [split_groups $free_pins]
set gate_groups {}
if {[llength $gate_pins]} {
  set gate_groups [split_groups $gate_pins]
}

# One group buffer per group stands in for the group's pins in the branch.
# The branch is built on stand-in pins: each group's first pin, moved in
# thought to the group's middle.
set group_buffers {}
set group_middle {}
set index 0
foreach pins [concat $groups $gate_groups] {
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set x [mean $xs]
  set y [mean $ys]
  set name core_clk_group_$index
  set buffer [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_SL] $name]
  place_cell $buffer $x $y
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  lappend group_buffers $buffer
  dict set group_middle [$buffer findITerm A] [list $x $y]
  incr index
}
set gate_buffers [lrange $group_buffers [llength $groups] end]
puts "cts: [llength $register_pins] register and gate clock pins in [llength $groups] groups and [llength $gate_groups] gate groups"

# The branch sees the group buffer inputs, which stand at the group middles.
proc pin_location_group {iterm} {
  global group_middle
  if {[dict exists $group_middle $iterm]} {
    return [dict get $group_middle $iterm]
  }
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
rename pin_location pin_location_plain
rename pin_location_group pin_location
branch4 $core_net [lmap buffer $group_buffers { $buffer findITerm A }] core_clk_registers
rename pin_location pin_location_group
rename pin_location_plain pin_location

# nets for the builder: the group nets, every clock gate output behind them
# and the ring clock
set tree_nets {}
set pending [lmap buffer $group_buffers { [$buffer findITerm Y] getNet }]
lappend pending [[$block findBTerm ring_clk] getNet]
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
    incr leaves
  }
  if {$leaves} {
    lappend tree_nets $net
  }
}
puts "cts: [llength $tree_nets] nets for the builder"

# tree
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable

# The builder can hang a cluster on a branch point far away, and the
# multiplexer is too weak for its two branches. Such nets get repeaters.
# Repeaters every 120 um rather than 250 took 40 ps off the latest register
# group and so off the whole balanced tree (trial on the placement of
# top-place-9).
repair_clock_nets -max_wire_length 120

# legalize
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrivals {pins} {
  return [lmap pin $pins { get_property $pin arrival_max_rise }]
}
proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# clock pins of the flops and latches below a net, through clock gates
proc leaf_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[is_leaf $inst]} {
        lappend pins [pin_of $iterm]
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $pins
}
set group_leaves {}
foreach buffer $group_buffers {
  dict set group_leaves [$buffer getName] [leaf_pins [[$buffer findITerm Y] getNet]]
}
proc group_arrival {buffer} {
  global group_leaves
  return [mean [arrivals [dict get $group_leaves [$buffer getName]]]]
}

# delay buffers in front of a group, a root or a branch buffer
set delay_count 0
proc add_delay {inst_name count} {
  global db block delay_count
  set root [$block findInst $inst_name]
  set input [$root findITerm A]
  lassign [$root getLocation] root_x root_y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_SL] core_clk_delay_$delay_count]
    place_cell $buffer [um $root_x] [um $root_y]
    set output [odb::dbNet_create $block core_clk_delay_$delay_count]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    incr delay_count
  }
}
proc remove_delay {inst_name} {
  global block
  set input [[$block findInst $inst_name] findITerm A]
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
  return 1
}
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# late groups
# A group whose flops come later than the median group, a gate group behind
# its gate or a free group far from the drive point, is hung on the branch
# net one or more levels up, whichever takes the difference back best. In
# the first trial (top-cts-3) the free groups alone spread from 651 to 858 ps,
# and bringing every group to the latest took 358 delay buffers.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set free_buffers [lrange $group_buffers 0 [expr {[llength $groups] - 1}]]
set free_median [median [lmap buffer $free_buffers { group_arrival $buffer }]]
set rehung 0
foreach buffer $group_buffers {
  set late [expr {[group_arrival $buffer] - $free_median}]
  if {$late < 15.0} continue
  set input [$buffer findITerm A]
  set now [get_property [pin_of $input] arrival_max_rise]
  set best [$input getNet]
  set best_error $late
  set net $best
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source_name [[$driver getInst] getName]
    if {![dict exists $parent_of $source_name]} break
    set net [dict get $parent_of $source_name]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} break
    set gain [expr {$now - [get_property [pin_of $source] arrival_max_rise]}]
    if {abs($late - $gain) < abs($best_error)} {
      set best $net
      set best_error [expr {$late - $gain}]
    }
  }
  if {$best ne [$input getNet]} {
    $input disconnect
    $input connect $best
    incr rehung
  }
  puts [format "cts: group %s %.1f ps late, hung on %s" [$buffer getName] $late [$best getName]]
}
puts "cts: $rehung late groups hung higher"
settle

# groups against each other
# Every group is brought to the latest one by delay buffers in front of its
# group buffer. The step of one buffer is measured after each round.
set step 20.0
for {set round 0} {$round < 3} {incr round} {
  set means [lmap buffer $group_buffers { group_arrival $buffer }]
  set target [tcl::mathfunc::max {*}$means]
  set added 0
  set counts {}
  foreach buffer $group_buffers value $means {
    set count [expr {min(int(round(($target - $value) / $step)), 12)}]
    dict set counts [$buffer getName] [list $count $value]
    if {$count > 0} {
      add_delay [$buffer getName] $count
      incr added $count
    }
  }
  puts [format "cts: groups round %d, means %.1f to %.1f ps, %d delay buffers of about %.1f ps" \
    $round [tcl::mathfunc::min {*}$means] $target $added $step]
  if {$added == 0} break
  settle
  set gains {}
  foreach buffer $group_buffers {
    lassign [dict get $counts [$buffer getName]] count value
    if {$count > 0} {
      lappend gains [expr {([group_arrival $buffer] - $value) / $count}]
    }
  }
  set step [expr {max(5.0, [mean $gains])}]
}

# top sinks
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *] -filter "name == core_clk"]
set flop_clock_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == CLK"]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]

# banks against the registers; their branch is the shallower one
set step 20.0
for {set round 0} {$round < 4} {incr round} {
  set gap [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $sram_clock_pins]]}]
  set count [expr {min(int(round($gap / $step)), 16)}]
  puts [format "cts: banks round %d, registers %.1f ps, banks %.1f ps, %d buffers of about %.1f ps" \
    $round [mean [arrivals $flop_clock_pins]] [mean [arrivals $sram_clock_pins]] $count $step]
  if {$count < 0 && [remove_delay core_clk_banks]} {
    settle
    continue
  }
  if {$count <= 0} break
  add_delay core_clk_banks $count
  settle
  set step [expr {max(5.0, ($gap - [mean [arrivals $flop_clock_pins]] + [mean [arrivals $sram_clock_pins]]) / $count)}]
}

# partitions against the registers
# The partition's flops come its own insertion after its pin, so the pins are
# aimed that much ahead of the top flops.
proc lead {} {
  global lane_clock_pins flop_clock_pins lane_latency
  return [expr {[mean [arrivals $flop_clock_pins]] - [mean [arrivals $lane_clock_pins]] - $lane_latency}]
}
set step 20.0
for {set round 0} {$round < 4} {incr round} {
  set gap [lead]
  set count [expr {min(int(round(abs($gap) / $step)), 16)}]
  puts [format "cts: partitions round %d, partition pins %.1f ps, registers %.1f ps, %.1f ps from their aim, %d buffers of about %.1f ps" \
    $round [mean [arrivals $lane_clock_pins]] [mean [arrivals $flop_clock_pins]] $gap $count $step]
  if {$count == 0} break
  add_delay [expr {$gap < 0 ? "core_clk_core_root" : "core_clk_lanes_root"}] $count
  settle
  set step [expr {max(5.0, abs([lead] - $gap) / $count)}]
}

# The trunk, the branches and the group buffers are kept from the later
# repairs.
foreach inst [$block getInsts] {
  if {![string match core_clk_* [$inst getName]]} continue
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [[[$inst getFirstOutput] getNet] getName]]
}
check_placement -verbose

# tree report
proc spread {name values} {
  return [format "%-24s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $values] \
    [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
set lane_arrivals [arrivals $lane_clock_pins]
set lane_flops [concat [lmap value $lane_arrivals { expr {$value + $lane_early} }] [lmap value $lane_arrivals { expr {$value + $lane_late} }]]
set flop_arrivals [arrivals $flop_clock_pins]
set sram_arrivals [arrivals $sram_clock_pins]
set report [open $reports/4_cts.rpt w]
puts $report "core_clk at SS, placement parasitics, clock wires as M5, ps from the port"
puts $report [format "%-24s %6s %8s %8s %8s %8s" sinks count min mean max spread]
puts $report [spread "partition pins" $lane_arrivals]
puts $report [spread "partition flops, view" $lane_flops]
puts $report [spread "top flops" $flop_arrivals]
puts $report [spread "SRAM clock pins" $sram_arrivals]
puts $report [spread "every flop and macro" [concat $lane_flops $flop_arrivals $sram_arrivals]]
puts $report [format "partition insertion %.1f to %.1f ps (%s), %d groups, %d gate groups, %d delay buffers" \
  $lane_early $lane_late $lane_source [llength $groups] [llength $gate_groups] $delay_count]
puts $report "clock buffers [llength [get_cells -filter {ref_name =~ BUF*_SL} clkbuf*]], trunk, branch, group and delay buffers [llength [get_cells core_clk_*]]"
close $report
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency.rpt
puts "cts: [exec cat $reports/4_cts.rpt]"

write_db $::env(TOP_BUILD)/4_cts.odb
