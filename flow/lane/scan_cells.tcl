source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_power_grid.odb
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# each plain flop is replaced by its scan twin under the same name, so
# register names survive. D, CLK and QN keep their nets, SE goes to
# scan_en and SI is left for the stitching after global placement.
# flops with an asynchronous reset (the reset synchronizers) have no twin
# and stay as they are.
set replaced 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([^_]+)(_.*)$} $master_name -> base suffix]} continue
  if {![dict exists $scan_twins $base]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
      lappend kept "[$inst getName] $master_name"
    }
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

set report [open $build/reports/scan_cells.txt w]
puts $report "replaced $replaced"
puts $report "kept [llength $kept]"
foreach line $kept {
  puts $report "  $line"
}
close $report

write_db $build/6_scan_cells.odb
