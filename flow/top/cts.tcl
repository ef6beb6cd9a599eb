# The tree is built at the slow corner alone, as the partition's is: with the
# fast corner loaded too, the builder finds no master for its dummy loads.
source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_PLACED_DB)
source $::env(TOP_FLOW)/rc.tcl
read_sdc constraints/warp_engine.func.sdc
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}]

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

# clock wires
# The tree's own nets are drawn at the minimum width and spacing. The
# extraction rules give M6 and M7 one width only, so a wider wire would only
# add capacitance; three times the minimum spacing is credited (0.15 fF/um
# against about 0.26 fF/um between neighbours at minimum spacing), but the
# global router's cells are 0.57 um, nine M6 tracks, and a net at that
# spacing takes three of them. In the band the tree's segments were then
# routed round busy cells at 1.5 to 2.1 times their length, up to 100 um
# north and back on M7 (top-route-8, and top-route-10 with the wide spacing
# on M5 and M7 only): the partition pins came at 644 to 705 ps on the global
# routes against 416 ps estimated. Without the rule they came at 424 to
# 428 ps against 415 (top-route-11). rc.tcl estimates clock wires with the
# platform's per-um values of M6 and M7.
set_routing_layers -signal M2-M7 -clock M4-M7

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
puts [format "cts: partition core_clk insertion %.1f to %.1f ps (%s)" $lane_early $lane_late $lane_source]

# The top's groups are aimed 25 ps before the partition's latest flops, about
# half the spread within a group, so that the latest flops of both levels
# come together. The later stages hold the top flops' mean this far after
# the partition pins.
set top_lead [expr {$lane_late - 25.0}]
odb::dbStringProperty_create $block core_clk_lane_insertion "$lane_late $lane_source $top_lead"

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
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}

set port_box [$port getBBox]
set port_x [um [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [um [$port_box yMin]]
set lane_pins [lsort -command {apply {{a b} {
  expr {[lindex [pin_location $a] 0] < [lindex [pin_location $b] 0] ? -1 : 1}
}}} $lane_pins]
set lane_pin_y [lindex [pin_location [lindex $lane_pins 0]] 1]

# repeated wires
# Every net of the tree's own is at most 150 um long between SLVT BUFx12f
# buffers. In a chain of such buffers on M7 at the rule's spacing, 150 um
# gave the least delay at SS (0.31 ps/um, against 0.31 at 200 um, 0.33 at
# 100 um and 0.35 at 300 um); BUFx16f and BUFx24 were slower. With 215 um the
# partition pins came 4 ps later (top-cts-21).
set tree_buffer BUFx12f_ASAP7_75t_SL
set step 150.0
set parent_of {}
proc add_buffer {name net x y} {
  global db block tree_buffer parent_of
  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] $name]
  place_cell $buffer $x $y
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  dict set parent_of $name $net
  return $output
}

# Repeaters along the L-shaped path from a driver to a point, vertical run
# first; the net that reaches the point is returned.
proc repeat {net from to name} {
  global step
  lassign $from x0 y0
  lassign $to x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1)}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y1 > $y0 ? $y0 + $distance : $y0 - $distance}]
    } else {
      set x [expr {$x1 > $x0 ? $x0 + $distance - $rise : $x0 - $distance + $rise}]
      set y $y1
    }
    set net [add_buffer ${name}_repeater$index $net $x $y]
  }
  return $net
}

# drive point: over the middle of the partition pins, 8 um under the bank row
# Six um above the partitions' edge, the branch ran through the strip where
# every window-bus and deskew bit turns down to its pin, and the global route
# took its east-west nets round it at 1.3 to 2.1 times their length, up to
# 80 um north: the partition pins came at 688.6 to 783.8 ps on the global
# routes against 414.5 to 416.4 ps estimated (top-route-14). Under the bank
# row they came at 418.6 to 421.9 ps against 452.7 (top-route-15).
set xs [lmap iterm $lane_pins { lindex [pin_location $iterm] 0 }]
set drive_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set bank_edges [lmap inst [$block getInsts] {
  if {![string match fakeram_256x128* [[$inst getMaster] getName]]} continue
  um [[$inst getBBox] yMin]
}]
set drive_y [expr {[tcl::mathfunc::min {*}$bank_edges] - 8.0}]

# trunk
# The port drives one buffer beside it, and the trunk runs from there down
# the west edge and east along the band to the drive point.
set first [add_buffer core_clk_trunk_0 $port_net [expr {$port_x + 2.0}] [expr {$port_y - 3.0}]]
set trunk_net [repeat $first [list [expr {$port_x + 2.0}] [expr {$port_y - 3.0}]] [list $drive_x $drive_y] core_clk_trunk]
puts [format "cts: trunk from (%.1f, %.1f) to the drive point (%.1f, %.1f), %.0f um" $port_x $port_y $drive_x $drive_y \
  [expr {$port_y - $drive_y + $drive_x - $port_x}]]

# partition branch
# A binary tree along the partition pins with a buffer at the middle of each
# half, so that every pin is reached over the same length of wire and the
# same number of buffers at every corner.
proc line_tree {net from pins path} {
  global drive_y
  set name [expr {$path eq "" ? "core_clk_lanes_root" : "core_clk_lanes_$path"}]
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set net [repeat $net $from [list $x $drive_y] $name]
  set output [add_buffer $name $net $x $drive_y]
  if {[llength $pins] <= 2} {
    foreach iterm $pins {
      $iterm connect $output
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  line_tree $output [list $x $drive_y] [lrange $pins 0 [expr {$half - 1}]] ${path}0
  line_tree $output [list $x $drive_y] [lrange $pins $half end] ${path}1
}
line_tree $trunk_net [list $drive_x $drive_y] $lane_pins ""

# clock multiplexer
# The multiplexer and its select logic move beside the port, and the
# register branch starts there. Hung on the trunk at the drive point, every
# register path first ran 660 um east and back, three gate groups came 19 to
# 32 ps after their aim and had to be hung higher (top-cts-16); from the port
# the latest group is 29 ps early (top-cts-19).
set mux_x [expr {$port_x + 4.0}]
set mux_y [expr {$port_y - 6.0}]
$mux_input connect $port_net
set mux_prefix [file dirname [$mux getName]]

# Placement's slew repair can put a buffer inside the multiplexer
# (u_core_clock_mux/load_slew17742 on its scan_clk input, top-place-22),
# which the moves and the scan_clk feed below do not expect.
set mux_buffers {}
foreach inst [$block getInsts] {
  if {[file dirname [$inst getName]] eq $mux_prefix && [string match BUF* [[$inst getMaster] getName]]} {
    lappend mux_buffers [$inst getName]
  }
}
if {[llength $mux_buffers]} {
  remove_buffers {*}$mux_buffers
}
foreach inst [$block getInsts] {
  if {[file dirname [$inst getName]] eq $mux_prefix} {
    place_cell $inst $mux_x $mux_y
  }
}

# scan_clk into the moved multiplexer
# Placement buffered scan_clk to where the multiplexer stood, so the moved
# multiplexer's scan_clk input was left at the end of a long unbuffered
# wire: at SS scan_clk reached it at 1,199 ps and the top's flops at 1,744
# to 1,784 ps in the shift mode, against 147 to 743 ps at the partition pins
# (probe on top-repair-11). The input is fed instead by repeaters of its own
# from the scan_clk port's buffer, on the tree's spacing.
proc reaches_port {net port_name} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port_name} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return 0 }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set scan_port [$block findBTerm scan_clk]
set scan_inputs {}
foreach inst [$block getInsts] {
  if {[file dirname [$inst getName]] ne $mux_prefix} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
    if {[reaches_port [$iterm getNet] scan_clk]} { lappend scan_inputs $iterm }
  }
}
if {[llength $scan_inputs] != 1} {
  error "cts: [llength $scan_inputs] inputs of the clock multiplexer come from scan_clk, expected 1"
}
set scan_input [lindex $scan_inputs 0]
set scan_source [$scan_port getNet]
foreach iterm [$scan_source getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
    set scan_source [[[$iterm getInst] findITerm Y] getNet]
    set scan_box [[$iterm getInst] getBBox]
    break
  }
}
if {![info exists scan_box]} {
  error "cts: the scan_clk port has no port buffer"
}
set scan_from [list [um [$scan_box xMin]] [um [$scan_box yMin]]]
$scan_input disconnect
set scan_net [repeat $scan_source $scan_from [list $mux_x $mux_y] core_clk_scan]
set scan_drive [add_buffer core_clk_scan_drive $scan_net $mux_x $mux_y]
$scan_input connect $scan_drive

# register groups
# The flops, latches and clock gates on the multiplexer output are split by
# location into groups of at most 400 pins and 150 um. Each group is driven
# by a buffer at its middle, the builder makes the group's own tree, and a
# geometric branch joins the group buffers to the multiplexer, so that the
# builder never spans the die. The bank pins form groups of their own that
# the builder never sees, since it hangs macros on a tree apart from the
# registers.
proc is_leaf {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match fakeram* $name] || $name eq "warp_lane" || [string match {*DFF*} $name] \
    || [string match {SDF*} $name] || [string match {DLL*} $name] || [string match {DHL*} $name]}]
}
set gate_pins {}
set window_pins {}
set free_pins {}
set sram_pins {}
foreach iterm [$core_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master]} {
    lappend sram_pins $iterm
  } elseif {[string match ICG* $master]} {
    lappend gate_pins $iterm
  } elseif {[regexp {^window_(west|east)\\?\[} [$inst getName]]} {
    lappend window_pins $iterm
  } else {
    lappend free_pins $iterm
  }
}
if {[llength $sram_pins] != 49} {
  error "cts: [llength $sram_pins] SRAM clock pins on the multiplexer output, expected 49"
}

proc split_groups {pins size span} {
  set xs [lmap iterm $pins { lindex [pin_location $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location $iterm] 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $size && $width + $height <= $span} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_location $a] $axis] < [lindex [pin_location $b] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $pins] / 2}]
  return [concat [split_groups [lrange $pins 0 [expr {$half - 1}]] $size $span] \
    [split_groups [lrange $pins $half end] $size $span]]
}

# Clock gates form groups of their own, whose flops come one gate later, and
# so do the window register copies, which can be aimed earlier than the
# rest. A bank clock pin is 25 fF, so a bank group holds two.
set group_kind {}
set groups {}
foreach {kind pins size span} [list free $free_pins 400 150.0 gate $gate_pins 400 150.0 \
                                 window $window_pins 400 150.0 bank $sram_pins 2 60.0] {
  if {![llength $pins]} continue
  foreach group [split_groups $pins $size $span] {
    lappend groups $group
    lappend group_kind $kind
  }
}

# One group buffer per group stands in for the group's pins in the branch,
# at the group's middle.
set group_buffers {}
set group_middle {}
set index 0
foreach pins $groups kind $group_kind {
  set x [mean [lmap iterm $pins { lindex [pin_location $iterm] 0 }]]
  set y [mean [lmap iterm $pins { lindex [pin_location $iterm] 1 }]]
  set name core_clk_group_$index
  set buffer [odb::dbInst_create $block [$db findMaster $tree_buffer] $name]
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
set group_counts {}
foreach kind {free gate window bank} {
  lappend group_counts "[llength [lsearch -all $group_kind $kind]] $kind"
}
puts "cts: [join $group_counts {, }] groups"

# register branch
# A tree with four children a buffer: the group buffers are halved along the
# longer side of their box, and each half again along its own longer side,
# with a buffer at the middle of each box and repeaters on every longer run.
proc pin_location_group {iterm} {
  global group_middle
  if {[dict exists $group_middle $iterm]} {
    return [dict get $group_middle $iterm]
  }
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc halve {pins} {
  set xs [lmap iterm $pins { lindex [pin_location_group $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location_group $iterm] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set pins [lsort -command [list apply {{axis a b} {
    expr {[lindex [pin_location_group $a] $axis] < [lindex [pin_location_group $b] $axis] ? -1 : 1}
  }} $axis] $pins]
  set half [expr {[llength $pins] / 2}]
  return [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]]
}
proc branch4 {net from pins name} {
  set xs [lmap iterm $pins { lindex [pin_location_group $iterm] 0 }]
  set ys [lmap iterm $pins { lindex [pin_location_group $iterm] 1 }]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set net [repeat $net $from [list $x $y] $name]
  set output [add_buffer $name $net $x $y]
  if {[llength $pins] <= 4} {
    set index 0
    foreach iterm $pins {
      $iterm connect [repeat $output [list $x $y] [pin_location_group $iterm] $name$index]
      incr index
    }
    return
  }
  set index 0
  foreach half [halve $pins] {
    foreach quarter [halve $half] {
      if {[llength $quarter] == 1} {
        set iterm [lindex $quarter 0]
        $iterm connect [repeat $output [list $x $y] [pin_location_group $iterm] $name$index]
      } elseif {[llength $quarter] > 1} {
        branch4 $output [list $x $y] $quarter $name$index
      }
      incr index
    }
  }
}

# The bank groups hang on a branch of their own, fed from the register
# branch's root, so that the later stages can move the banks against the
# registers with delay buffers in front of the bank root. Hung as a leaf of
# the register branch, the banks came up to 59 ps after their aim
# (top-cts-10, on the global placement).
set register_inputs {}
set bank_inputs {}
foreach buffer $group_buffers kind $group_kind {
  if {$kind eq "bank"} {
    lappend bank_inputs [$buffer findITerm A]
  } else {
    lappend register_inputs [$buffer findITerm A]
  }
}

# The multiplexer drives one buffer beside it, which drives the branch.
set core_drive [add_buffer core_clk_core_drive $core_net [expr {$mux_x + 2.0}] $mux_y]
branch4 $core_drive [list [expr {$mux_x + 2.0}] $mux_y] $register_inputs core_clk_core_root
set root [$block findInst core_clk_core_root]
set root_location [lmap value [$root getLocation] { um $value }]
branch4 [[$root findITerm Y] getNet] $root_location $bank_inputs core_clk_banks

# nets for the builder: the register group nets, every clock gate output
# and the ring clock
# A gate group's buffer drives its few gates itself; with a tree of the
# builder's in front of the gates as well, the flops behind them came 150 ps
# after the group buffer against 85 for the free groups (top-cts-11, on the
# global placement).
set tree_nets {}
set pending {}
foreach buffer $group_buffers kind $group_kind {
  set net [[$buffer findITerm Y] getNet]
  if {$kind eq "gate"} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
    }
  } elseif {$kind ne "bank"} {
    lappend pending $net
  }
}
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
# Its nets get no non-default rule. The global router drops the rule of a
# clock net when its iterations end with overflow and starts them again, and
# twice that second round stopped on GRT-0183 (top-route-17, top-route-18).
clock_tree_synthesis \
  -clk_nets [join [lmap net $tree_nets { $net getName }] " "] \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -apply_ndr none

# The builder can hang a cluster on a branch point far away. Such nets get
# repeaters; the tree's own nets are already shorter than this.
repair_clock_nets -max_wire_length 160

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

# clock pins of the flops, latches and macros below a net, through clock gates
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

# delay buffers in front of a group or a branch buffer
# LVT delay buffers keep the die under its SLVT share. They also balanced
# better than SLVT ones: 546 buffers and 45.0 ps of skew at SS, against 632
# and 52.8 ps (top-cts-23, top-cts-22).
set delay_count 0
proc add_delay {inst_name count} {
  global db block delay_count
  set root [$block findInst $inst_name]
  set input [$root findITerm A]
  lassign [$root getLocation] root_x root_y
  for {set index 0} {$index < $count} {incr index} {
    set net [$input getNet]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] core_clk_delay_$delay_count]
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

# aims
# The partition pins are reached first, over the shortest path the tree
# allows, and the top's groups top_lead after them. The window register
# copies can be aimed window_lead earlier still.
set lane_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == warp_lane" *] -filter "name == core_clk"]

# The window register copies stand over their partitions' pins, and at
# placement both legs of the window bus have slack to spare at SS: 208 ps
# into the copies and 199 ps against the partitions' 550 ps input budget out
# of them (top-cts-23). A lead would only take hold margin at the partition
# inputs, which the copies reach 33 ps after the partition's mean clock at
# FF, so the copies are aimed with the other registers.
set window_lead 0.0
proc aim {kind} {
  global lane_clock_pins top_lead window_lead
  set aim [expr {[tcl::mathfunc::max {*}[arrivals $lane_clock_pins]] + $top_lead}]
  return [expr {$kind eq "window" ? $aim - $window_lead : $aim}]
}
puts [format "cts: partition pins %.1f to %.1f ps, aim %.1f ps" \
  [tcl::mathfunc::min {*}[arrivals $lane_clock_pins]] [tcl::mathfunc::max {*}[arrivals $lane_clock_pins]] [aim free]]

# late groups
# A group whose flops come later than its aim is hung on the branch net one
# or more levels up, whichever takes the difference back best.
set rehung 0
set lates [lmap buffer $group_buffers kind $group_kind { expr {[group_arrival $buffer] - [aim $kind]} }]
set nows [lmap buffer $group_buffers { get_property [pin_of [$buffer findITerm A]] arrival_max_rise }]
foreach buffer $group_buffers kind $group_kind late $lates now $nows {
  if {$late < 10.0} continue
  set input [$buffer findITerm A]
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
  puts [format "cts: group %s (%s) %.1f ps late, hung on %s" [$buffer getName] $kind $late [$best getName]]
}
puts "cts: $rehung late groups hung higher"
settle

# groups against their aim
# Every group is brought to its aim by delay buffers in front of its group
# buffer, and a group that overshot loses some again. The step of one buffer
# is measured after each round.
set step_delay 25.0
for {set round 0} {$round < 5} {incr round} {
  set changed 0
  set counts {}
  set means {}
  set values [lmap buffer $group_buffers { group_arrival $buffer }]
  set aims [lmap kind $group_kind { aim $kind }]
  foreach buffer $group_buffers kind $group_kind value $values aim $aims {
    lappend means [expr {$value - $aim}]
    set count [expr {min(int(round(($aim - $value) / $step_delay)), 12)}]
    set done 0
    if {$count > 0} {
      add_delay [$buffer getName] $count
      set done $count
    }
    while {$done > $count && [remove_delay [$buffer getName]]} {
      incr done -1
    }
    dict set counts [$buffer getName] [list $done $value]
    incr changed [expr {abs($done)}]
  }
  puts [format "cts: groups round %d, %.1f to %.1f ps from their aim, %d delay buffers added or removed, about %.1f ps each" \
    $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $changed $step_delay]
  if {$changed == 0} break
  settle
  set gains {}
  foreach buffer $group_buffers {
    lassign [dict get $counts [$buffer getName]] done value
    if {$done != 0} {
      lappend gains [expr {([group_arrival $buffer] - $value) / $done}]
    }
  }
  set step_delay [expr {max(5.0, [mean $gains])}]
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
set flop_clock_pins [get_pins -of_objects [all_registers -clock core_clk -edge_triggered -cells] -filter "name == CLK"]
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] -filter "name == clk"]
set window_clock_pins [lmap iterm $window_pins { pin_of $iterm }]
set gate_clock_pins {}
foreach buffer $group_buffers kind $group_kind {
  if {$kind eq "gate"} {
    lappend gate_clock_pins {*}[dict get $group_leaves [$buffer getName]]
  }
}
set lane_arrivals [arrivals $lane_clock_pins]
set lane_flops [concat [lmap value $lane_arrivals { expr {$value + $lane_early} }] [lmap value $lane_arrivals { expr {$value + $lane_late} }]]
set flop_arrivals [arrivals $flop_clock_pins]
set sram_arrivals [arrivals $sram_clock_pins]
set report [open $reports/4_cts.rpt w]
puts $report "core_clk at SS, placement parasitics, clock wires as M6 and M7 at the trunk's spacing, ps from the port"
puts $report [format "%-24s %6s %8s %8s %8s %8s" sinks count min mean max spread]
puts $report [spread "partition pins" $lane_arrivals]
puts $report [spread "partition flops, $lane_source" $lane_flops]
puts $report [spread "top flops" $flop_arrivals]
puts $report [spread "window registers" [arrivals $window_clock_pins]]
puts $report [spread "flops behind gates" [arrivals $gate_clock_pins]]
puts $report [spread "SRAM clock pins" $sram_arrivals]
puts $report [spread "every flop and macro" [concat $lane_flops $flop_arrivals $sram_arrivals]]
puts $report [format "partition insertion %.1f to %.1f ps (%s), window lead %.1f ps, %s groups, %d delay buffers" \
  $lane_early $lane_late $lane_source $window_lead [join $group_counts {, }] $delay_count]
puts $report "clock buffers [llength [get_cells -filter {ref_name =~ BUF*_SL} clkbuf*]], trunk, branch, group and delay buffers [llength [get_cells core_clk_*]]"
close $report
report_clock_latency -include_internal_latency -digits 1 > $reports/4_cts_latency.rpt
puts "cts: [exec cat $reports/4_cts.rpt]"

write_db $::env(TOP_BUILD)/4_cts.odb
