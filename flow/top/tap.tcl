source $::env(TOP_FLOW)/load.tcl
read_db $::env(TOP_BUILD)/2_2_pins.odb
source $::env(TOP_FLOW)/rc.tcl

# rows are cut under every macro and its halo, and the kit allows 30 um to a tap
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.16 \
  -halo_width_y 2.16

write_db $::env(TOP_BUILD)/2_3_tap.odb
