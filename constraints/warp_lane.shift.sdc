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
set data_inputs [get_ports -filter "direction == input" {dsk_* fld_* grp_* win_* ring_in_* scan_in}]
set data_outputs [get_ports -filter "direction == output" {dsk_* smp_* ring_out_*}]

set_input_delay {*}$scan_outside -max 5000 $data_inputs
set_input_delay {*}$scan_outside -min 0 $data_inputs
set_output_delay {*}$scan_outside -max 5000 $data_outputs
set_output_delay {*}$scan_outside -min 0 $data_outputs

# lane data
# lane_data reaches only the falling-edge capture flops, which take it half
# a shift cycle after the launching edge, so half the cycle would leave them
# nothing. it comes straight from the top's lane pins, whose shift budget of
# 3,000 ps it keeps here.
set_input_delay {*}$scan_outside -max 3000 [get_ports lane_data*]
set_input_delay {*}$scan_outside -min 0 [get_ports lane_data*]

# chain output
# the chain leaves through a lockup latch that is open while scan_clk is
# low, so scan_out changes half a cycle after the launching edge. the top
# carries it from the far partition to its own scan_out pins within
# 1,000 ps and gives those 3,000 ps, so 4,000 ps is what it needs here.
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out]

# asynchronous resets
# the resets are asynchronous to scan_clk and only reach the reset synchronizers
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]
