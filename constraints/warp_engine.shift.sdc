set_units -time ps -capacitance fF

# scan_clk, which reaches every flop through the clock multiplexers of both levels
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode: the clock multiplexers select scan_clk and the synchronized resets are held inactive
set_case_analysis 1 [get_ports scan_mode]
# shift mode: every scan flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# functional clocks
# the functional clock ports reach only the clock multiplexers, which select
# scan_clk in this mode. the partitions' views serve both modes and keep arcs
# from their functional clock pins, so these clocks are held low here as the
# multiplexers hold them.
set_case_analysis 0 [get_ports {core_clk ring_clk lane_rclk_*}]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains
# the port budgets below count from the mean arrival of scan_clk at the port
# registers, which lie on the trees of both levels behind their multiplexers.
# they hold only while each such arrival is within 500 ps (5% of the shift
# cycle) of that mean, which the shift trees must meet.
set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 3000 [get_ports scan_in[*]]
set_input_delay {*}$scan_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$scan_outside -max 3000 [get_ports scan_out[*]]
set_output_delay {*}$scan_outside -min 0 [get_ports scan_out[*]]

# functional ports, which the tester holds while shifting, against scan_clk
set held_inputs [get_ports {pose_valid pose_data[*] sample_ready ring_in_* lane_data_*}]
set_input_delay {*}$scan_outside -max 3000 $held_inputs
set_input_delay {*}$scan_outside -min 0 $held_inputs
set_output_delay {*}$scan_outside -max 3000 [get_ports {pose_ready sample_valid sample_data[*] sample_eye sample_sol sample_sof ring_out_*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {pose_ready sample_valid sample_data[*] sample_eye sample_sol sample_sof ring_out_*}]

# asynchronous resets
set reset_ports [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
# asynchronous inputs: the reset synchronizers' flops keep their asynchronous
# reset while shifting, so their release is bounded as in the functional mode
set_max_delay 1000 -from $reset_ports
# asynchronous inputs: the bound above replaces the hold checks
set_false_path -hold -from $reset_ports
