set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(TOP_THREADS)
suppress_message STA 1212
set final $::env(TOP_BUILD)/6_final
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# timing of the final database
# With TOP_REPORT_MODE set, this session reads the final database and its
# parasitics in one mode at one corner, as the sign-off does, and reports.
if {[info exists ::env(TOP_REPORT_MODE)]} {
  set mode $::env(TOP_REPORT_MODE)
  set corner $::env(TOP_REPORT_CORNER)
  set role [dict get {SS slow FF fast} $corner]
  foreach vt {L R SL} {
    foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                    OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                    SEQ_${vt}VT_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
  set lane_lib [string map [list _slow.lib _$role.lib] $::env(TOP_LANE_LIB)]
  if {$lane_lib ne ""} {
    read_liberty $lane_lib
  }
  read_db $final.odb
  read_spef $final.spef
  set ::clock_tree_built 1
  read_sdc constraints/warp_engine.$mode.sdc
  set_propagated_clock [all_clocks]

  set rpt $reports/6_final_${mode}_$corner.rpt
  set report [open $rpt w]
  puts $report "6_final.odb, mode $mode, corner $corner, extracted parasitics"
  puts $report [format "setup WNS %.1f ps, TNS %.1f ps, %d endpoints" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]]
  puts $report [format "hold WNS %.1f ps, TNS %.1f ps, %d endpoints" \
    [sta::worst_slack -min] [sta::total_negative_slack -min] [sta::endpoint_violation_count min]]
  # Neither the constraints nor the kit's Liberty set a fanout limit, and
  # OpenSTA's fanout count crashes on this database, so fanout is not counted.
  puts $report [format "violations: slew %d, capacitance %d, fanout not counted" \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]

  # clock insertion and skew
  # Arrivals are late, from the clock port. A partition's flops are placed
  # at its pin arrival plus the core_clk insertion range that its view states.
  proc arrivals {pins} {
    return [lmap pin $pins { get_property $pin arrival_max_rise }]
  }
  proc row {channel clock label values} {
    if {![llength $values]} return
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $channel [format "%-12s %-26s %6d %8.1f %8.1f %8.1f" $clock $label [llength $values] $low $high [expr {$high - $low}]]
  }
  proc lane_insertion {lib pin} {
    if {$lib eq ""} { return {} }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$pin\")" $text]
    set text [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
    set range {}
    foreach kind {min max} {
      set pattern [string map [list KIND $kind] {KIND_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}]
      if {$start >= 0 && [regexp $pattern $text -> value]} {
        lappend range $value
      }
    }
    return $range
  }
  set lanes [get_cells -filter "ref_name == warp_lane" *]
  puts $report ""
  puts $report [format "%-12s %-26s %6s %8s %8s %8s" clock sinks count min max spread]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set flops {}
    set srams {}
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
      set master [get_property [get_property $pin cell] ref_name]
      if {[string match fakeram* $master]} {
        lappend srams $pin
      } elseif {$master ne "warp_lane"} {
        lappend flops $pin
      }
    }
    set all [concat [arrivals $flops] [arrivals $srams]]
    row $report $name "top flops" [arrivals $flops]
    row $report $name "SRAM clock pins" [arrivals $srams]
    foreach pin_name {core_clk lane_rclk ring_clk scan_clk} {
      set pin_arrivals {}
      set lane_flops {}
      set range [lane_insertion $lane_lib $pin_name]
      foreach pin [get_pins -of_objects $lanes -filter "name == $pin_name"] {
        if {[lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] $name] < 0} continue
        set arrival [arrivals [list $pin]]
        lappend pin_arrivals $arrival
        if {[llength $range] == 2} {
          lappend lane_flops [expr {$arrival + [lindex $range 0]}] [expr {$arrival + [lindex $range 1]}]
        }
      }
      row $report $name "partition $pin_name pins" $pin_arrivals
      row $report $name "partition flops, view" $lane_flops
      set all [concat $all $lane_flops]
    }
    row $report $name "every flop and macro" $all
  }

  # worst paths and the window bus
  set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128" *]
  set window [get_cells -hierarchical u_bank_array/win_data*]
  puts $report "\nwindow bus, cycle 1: banks to the window register"
  close $report
  report_checks -from $banks -to $window -path_delay max -fields {slew cap fanout} -digits 1 >> $rpt
  set report [open $rpt a]
  puts $report "window bus, cycle 2: window register to the partitions"
  close $report
  report_checks -from $window -through [get_pins -of_objects $lanes -filter "name =~ win_data*"] \
    -path_delay max -group_path_count 2 -fields {slew cap fanout} -digits 1 >> $rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $rpt
  report_check_types -max_slew -max_capacitance -violators -digits 1 >> $rpt
  puts "final: [exec head -20 $rpt]"
  exit
}

read_db $::env(TOP_ROUTED_DB)
set block [ord::get_db_block]

# fill
# Fill goes in after routing, so it takes filler cells alone: a decap cell
# carries M1 shapes that can land against a wire routed before it.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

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

# picture for the README, written by a run-time KLayout script
set picture $::env(TOP_BUILD)/warp_engine.png
set script [open $final.picture.py w]
puts $script "import pya"
puts $script "view = pya.LayoutView()"
puts $script "view.load_layout('$final.gds', 0)"
puts $script "view.load_layer_props('$platform/KLayout/asap7.lyp')"
puts $script "view.max_hier()"
puts $script "view.zoom_fit()"
puts $script "view.save_image('$picture', 900, 360)"
close $script
exec klayout -zz -r $final.picture.py >@ stdout 2>@ stderr
puts "final: $final.gds, $final.v, $final.spef, $picture"
