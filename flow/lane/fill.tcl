source [file join [file dirname [info script]] backend.tcl]

read_db $build/15_eco.odb

filler_placement [fill_masters]
check_placement -verbose
global_connect

write_db $build/16_fill.odb
