set_units -time ps -capacitance fF

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
for {set k 0} {$k < 8} {incr k} {
  create_clock -name lane_rclk_$k -period 2499 [get_ports lane_rclk_$k]
}
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

set_input_delay -clock core_clk -max 450 [get_ports sample_ready]
set_input_delay -clock core_clk -min 400 [get_ports sample_ready]
set_output_delay -clock core_clk 100 [get_ports sample_valid]
for {set k 0} {$k < 8} {incr k} {
  set_input_delay -clock lane_rclk_$k -max 1000 [get_ports lane_data_$k]
  set_input_delay -clock lane_rclk_$k -min 200 [get_ports lane_data_$k]
}

# the crossings are timed by the Gray report
set_clock_groups -asynchronous -group core_clk -group ring_clk \
  -group lane_rclk_0 -group lane_rclk_1 -group lane_rclk_2 -group lane_rclk_3 \
  -group lane_rclk_4 -group lane_rclk_5 -group lane_rclk_6 -group lane_rclk_7
