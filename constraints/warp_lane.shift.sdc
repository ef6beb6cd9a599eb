set_units -time ps -capacitance fF

# clocks
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# the clock multiplexers select scan_clk for every tree
set_case_analysis 1 [get_ports scan_mode]
# every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets, half the shift cycle on each side
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set data_inputs [get_ports -filter "direction == input" {lane_data* dsk_* fld_* grp_* win_* ring_in_* scan_in}]
set data_outputs [all_outputs]

set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# asynchronous resets
# the resets are asynchronous to scan_clk and only reach the reset synchronizers
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]
