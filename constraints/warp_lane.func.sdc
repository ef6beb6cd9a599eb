set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name lane_rclk -period 2499 [get_ports lane_rclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks lane_rclk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk lane_rclk ring_clk}]

# the PHY's recovered clock has a duty cycle of 45% to 55%, so its falling
# edge may lie 124.95 ps either side of the middle. that is added to the
# uncertainty of the half-cycle paths only (the lane data captured on the
# falling edge, and the capture register into the rising edge), since paths
# from an edge to the same edge do not see it.
set_clock_uncertainty -rise_from [get_clocks lane_rclk] -fall_to [get_clocks lane_rclk] -setup 199.95
set_clock_uncertainty -rise_from [get_clocks lane_rclk] -fall_to [get_clocks lane_rclk] -hold 134.95
set_clock_uncertainty -fall_from [get_clocks lane_rclk] -rise_to [get_clocks lane_rclk] -setup 199.95
set_clock_uncertainty -fall_from [get_clocks lane_rclk] -rise_to [get_clocks lane_rclk] -hold 134.95

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
# the functional mode holds the scan multiplexers on their functional inputs
set_case_analysis 0 [get_ports scan_mode]
# scan shift is off, so clock gates and scan flops take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

set group_inputs [get_ports {fld_* grp_valid grp_eye grp_u* grp_v* grp_row_base* grp_word_base* grp_lost* grp_last}]
set_input_delay {*}$core_outside -max 600 $group_inputs
set_input_delay {*}$core_outside -min 0 $group_inputs
set_input_delay {*}$core_outside -max 550 [get_ports win_data*]
set_input_delay {*}$core_outside -min 0 [get_ports win_data*]
set_input_delay {*}$core_outside -max 400 [get_ports {dsk_pop dsk_flush_req}]
set_input_delay {*}$core_outside -min 0 [get_ports {dsk_pop dsk_flush_req}]
set_output_delay {*}$core_outside -max 500 [get_ports {dsk_word* dsk_flush dsk_lock smp_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dsk_word* dsk_flush dsk_lock smp_*}]

set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# lane data is timed against the pin, as the PHY gives it
set_input_delay -clock lane_rclk -max 1000 [get_ports lane_data*]
set_input_delay -clock lane_rclk -min 200 [get_ports lane_data*]

# crossings
# the Gray pointers of the elastic buffer are bounded from any register of
# the sending clock to the first synchronizer stage. synthesis merges the
# pointer with its copy and the top bit with the binary count, so the
# sending registers are not named.
set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_rclk] \
  -to [get_pins u_lane_link/u_elastic_buffer/u_wptr_sync/meta*/D]
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] \
  -to [get_pins u_lane_link/u_elastic_buffer/u_rptr_sync/meta*/D]

# the Gray copy of the write pointer leaves for deskew control, which
# synchronizes it above the partition. the partition takes 400 ps of the
# 800 ps bus limit and the top the other 400.
set_max_delay 400 -ignore_clock_latency -to [get_ports dsk_wptr_gray*]

# handshakes, the held words of the elastic buffer and the configuration
# and status values are bounded to one period of the receiving clock. each
# is held for at least two receiving cycles before it is used. the same
# bounds cover the scan chain where it passes a lockup latch.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_clocks core_clk]
set_max_delay 2499 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks lane_rclk]
set_max_delay 2499 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks lane_rclk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks lane_rclk] -to [get_clocks ring_clk]
# the clocks are asynchronous, so no hold relation exists between them
set_false_path -hold -from [get_clocks lane_rclk] -to [get_clocks {core_clk ring_clk}]
set_false_path -hold -from [get_clocks {core_clk ring_clk}] -to [get_clocks lane_rclk]

# grp_lane_id is a strap that the top ties for each copy, so it never
# changes while the partition runs and is bounded only loosely
set_max_delay 10000 -ignore_clock_latency -from [get_ports grp_lane_id*]
set_false_path -hold -from [get_ports grp_lane_id*]

# asynchronous resets
# each raw reset reaches only reset synchronizers, bounded to one period of the clock it is synchronized to
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2499 -ignore_clock_latency -from [get_ports lane_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n lane_rst_n ring_rst_n}]

# scan ports
# scan_en is 0, so the chain input is never taken and is held like a strap
set_case_analysis 0 [get_ports scan_in]
# the chain output carries no data in this mode and is bounded to the shift budget
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out]
