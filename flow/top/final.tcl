set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212
set final $::env(TOP_BUILD)/6_final
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

read_db $::env(TOP_ROUTED_DB)
set block [ord::get_db_block]

# fill
# Fill goes in after routing, so it takes filler cells alone: a decap cell
# carries M1 shapes that can land against a wire routed before it. The
# filler placer keeps each threshold implant continuous, so it needs the
# fill cells of every flavor in use (with LVT alone it stopped on the first
# RVT row, DPL-0050).
filler_placement [concat {*}[lmap vt {L R SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
check_placement -verbose
# Every cell's supply pins join the supply nets, those of cells marked
# dont_touch too: global_connect skips a dont_touch cell (ODB-0383), which
# left the clock tree's delay buffers of the balance after global route
# without supply nets. The mark is lifted for the connection and put back.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set open_supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supply_pins
    }
  }
}
if {$open_supply_pins} {
  error "final: $open_supply_pins supply pins on no net"
}

# Instance names that are also net names: the clock tree stages name each
# buffer after the net it drives (core_clk_banks, core_clk_delay_N and 799
# more), which Verilog does not allow in one module and Yosys refuses to
# read. Each such instance takes the suffix _cell.
set net_names {}
foreach net [$block getNets] {
  dict set net_names [$net getName] 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $net_names $name]} continue
  set new ${name}_cell
  while {[dict exists $net_names $new] || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  incr renamed
}
puts "final: $renamed instances renamed off net names"

write_db $final.odb
write_def $final.def

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef

# netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $final.v

# gds
# The technology file is a run-time copy of the platform's that names every
# LEF by its full path. With the platform's relative paths KLayout looks for
# the LEFs beside the DEF and streams the vias empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram_256x128.lef $platform/lef/fakeram7_256x32.lef $::env(TOP_LANE_LEF)
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
regsub {<lef-files>.*?</lef-files>} $technology [join [lmap lef $lefs { format <lef-files>%s</lef-files> [file normalize $lef] }] ""] technology
set copy [open $final.lyt w]
puts -nonewline $copy $technology
close $copy

# The partition's GDS is merged as a hardened block. The fakerams have no
# layout in the kit and stay empty cells, which the sign-off reads as black
# boxes.
if {![file exists $::env(TOP_LANE_GDS)]} {
  error "final: the partition GDS $::env(TOP_LANE_GDS) is missing"
}
set gds_files [lmap vt {L R SL} { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform $vt }]
lappend gds_files $::env(TOP_LANE_GDS)
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz \
  -rd design_name=warp_engine \
  -rd in_def=$final.def \
  -rd in_files=[join $gds_files " "] \
  -rd seal_file= \
  -rd out_file=$final.gds \
  -rd tech_file=$final.lyt \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

puts "final: $final.gds, $final.v, $final.spef"
