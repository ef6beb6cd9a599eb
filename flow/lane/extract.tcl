source [file join [file dirname [info script]] backend.tcl]

set database $::env(LANE_TIMED_DB)

read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
set spef [file rootname $database].spef
file delete $spef
write_spef $spef
if {![file exists $spef]} {
  error "no parasitics were extracted from [file tail $database]"
}
