source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_pins.odb

set tap_cell TAPCELL_ASAP7_75t_[lindex $vt_flavors 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

write_db $build/4_taps.odb
