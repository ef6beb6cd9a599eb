source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_3_tap.odb
source $::env(TOP_FLOW)/rc.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc replace_master {inst master} {
  set block [$inst getBlock]
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set new [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets { connect $new $pin $net }
  return $new
}

# plain flops become scan flops of the same drive, with the enable on scan_en
# and the scan input left for the stitching after placement
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
  set new [replace_master $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  connect $new SE $scan_en
  incr swapped
}

# no scan flop has an asynchronous reset, so the reset synchronizers' flops get
# a multiplexer on D, whose A2 input is the scan input
set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] scan_en_inverter]
set scan_en_n [odb::dbNet_create $block scan_en_n]
connect $inverter A $scan_en
connect $inverter Y $scan_en_n
set muxed 0
foreach inst [$block getInsts] {
  if {![string match DFFASRHQNx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set mux [odb::dbInst_create $block [$db findMaster AO22x1_ASAP7_75t_L] ${name}_scan_mux]
  set data [[$inst findITerm D] getNet]
  set muxed_data [odb::dbNet_create $block ${name}_scan_d]
  [$inst findITerm D] disconnect
  connect $mux A1 $scan_en
  connect $mux B1 $scan_en_n
  connect $mux B2 $data
  connect $mux Y $muxed_data
  connect $inst D $muxed_data
  incr muxed
}

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![string match DFFASRHQN* [[$inst getMaster] getName]]} { incr left }
}
puts "scan: $swapped flops replaced by SDFH, $muxed reset synchronizer flops given a scan multiplexer"
if {$left} { error "scan: $left flops have no scan equivalent" }

write_db $::env(TOP_BUILD)/2_4_scan.odb
