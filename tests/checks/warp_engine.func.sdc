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

set_output_delay -clock core_clk 500 [get_ports scan_out_*]
set_false_path -to [get_ports scan_out_*]

# Gray copies, as the design's constraints give them
foreach partition [get_cells -hierarchical -filter "ref_name == warp_lane" *] {
  regexp {(\d+)\D*$} [get_full_name $partition] -> lane
  set gray_pins [get_pins -of_objects $partition -filter "name =~ dsk_wptr_gray*"]
  set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_rclk_$lane] -through $gray_pins
  set_false_path -hold -from [get_clocks lane_rclk_$lane] -through $gray_pins
}

set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

set reset_ports [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
set_max_delay 1000 -from $reset_ports
set_false_path -hold -from $reset_ports
