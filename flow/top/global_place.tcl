source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_5_pdn.odb
source $::env(TOP_FLOW)/rc.tcl

# global placement
global_placement -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(TOP_BUILD)/3_1_gplace.odb
