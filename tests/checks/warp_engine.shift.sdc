set_units -time ps -capacitance fF

# the fixture has no clock multiplexers, so scan_clk is given at core_clk,
# whose trees hold the clock gates, and the other clock ports are held
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]
set_case_analysis 0 [get_ports {ring_clk lane_rclk_*}]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock scan_clk -max 3000 [get_ports {sample_ready lane_data_*}]
set_input_delay -clock scan_clk -min 1000 [get_ports {sample_ready lane_data_*}]
set_output_delay -clock scan_clk -max 3000 [get_ports {sample_valid scan_out_*}]
set_output_delay -clock scan_clk -min 0 [get_ports {sample_valid scan_out_*}]

set reset_ports [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
set_max_delay 1000 -from $reset_ports
set_false_path -hold -from $reset_ports
