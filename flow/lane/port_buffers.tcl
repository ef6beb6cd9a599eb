# Port buffers, shared by the placement stages and the routed database's port
# stage. Every digital port gets a buffer of its own, so that the partition's
# ports see one known load or driver: an input meets the input of one buffer,
# an output is driven by one buffer. The functional clock ports are left to
# the trees, whose root buffers stand next to their pins. scan_clk meets the
# three clock multiplexers with no tree above them, so it gets a port buffer
# like a data input (signoff-lane-6 found it without one).
#
# The buffers are made in the database, at the pin, on the port's net, with
# the cells that the port drove, or the cell that drove it, moved to a new
# net. An input buffer is the small BUFx2, which the repair after placement
# sizes like any other cell; an output buffer is a BUFx4, since it drives the
# top's wire to the next register.

set port_clock_ports {core_clk lane_rclk ring_clk}
set port_input_buffer BUFx2_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L

# digital ports whose net reaches logic with no buffer between; ports named
# in skip and ports with nothing inside on their net are left out
proc unbuffered_ports {block {skip {}}} {
  global port_clock_ports
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in $port_clock_ports || $name in $skip} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    if {[llength $iterms] == 1 && [llength [$net getBTerms]] == 1} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      if {[string match BUF* [$master getName]]} continue
    }
    lappend ports $bterm
  }
  return $ports
}

# makes a buffer at each port's pin and returns their number
proc insert_port_buffers {block ports} {
  global port_input_buffer port_output_buffer
  set db [ord::get_db]
  set count 0
  set index 0
  foreach bterm $ports {
    while {[$block findInst port_buffer_$index] ne "NULL" || [$block findNet port_net_$index] ne "NULL"} {
      incr index
    }
    set net [$bterm getNet]
    set box [$bterm getBBox]
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set master [$db findMaster [expr {$input ? $port_input_buffer : $port_output_buffer}]]
    set buffer [odb::dbInst_create $block $master port_buffer_$index]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block port_net_$index]
    $inner setSigType SIGNAL
    foreach iterm [lmap iterm [$net getITerms] { set iterm }] {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    incr count
  }
  return $count
}
