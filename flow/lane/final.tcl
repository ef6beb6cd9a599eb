source [file join [file dirname [info script]] backend.tcl]

read_db $build/16_fill.odb
set block [ord::get_db_block]
global_connect

write_db $build/17_final.odb
write_def $build/17_final.def

# cells by threshold flavor, taps and fill aside
set micron [$block getDefUnits]
set counts {}
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  regexp {_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set report [open $build/reports/17_final.txt w]
puts $report "instances [llength [$block getInsts]]"
puts $report "cells $cells"
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "core_utilization %.3f" [expr {$area / $core_area}]]
dict for {flavor count} $counts {
  puts $report [format "cells_%s %d %.1f%%" $flavor $count [expr {100.0 * $count / $cells}]]
}
close $report

# netlist without taps and fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/17_final.v

# gds
# The technology file is a run-time copy of the platform's, naming every
# LEF by its full path. With the platform's relative paths KLayout looks
# for the LEFs beside the DEF and streams the vias empty.
set template [open $platform_dir/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lef_entries [join [lmap lef [concat [list $tech_lef] $cell_lefs] { format <lef-files>%s</lef-files> $lef }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set tech_file $build/17_final.lyt
set copy [open $tech_file w]
puts -nonewline $copy $technology
close $copy

set cell_gds [lmap vt $vt_flavors { format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt }]
exec klayout -zz \
  -rd design_name=$design \
  -rd in_def=$build/17_final.def \
  -rd in_files=[join $cell_gds " "] \
  -rd seal_file= \
  -rd out_file=$build/17_final.gds \
  -rd tech_file=$tech_file \
  -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
