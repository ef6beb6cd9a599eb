set_units -time ps -capacitance fF

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# lane_rclk_0 to lane_rclk_7
for {set lane 0} {$lane < 8} {incr lane} {
  create_clock -name lane_rclk_$lane -period 2499 -waveform {0 1124.55} [get_ports lane_rclk_$lane]
  set_clock_uncertainty -setup 75 [get_clocks lane_rclk_$lane]
  set_clock_uncertainty -hold 10 [get_clocks lane_rclk_$lane]

  # the PHY's clock falls 45% to 55% of the period after it rises, so the
  # falling edge of the 45% waveform may come up to 249.9 ps late
  set_clock_latency -source -fall -early 0 [get_clocks lane_rclk_$lane]
  set_clock_latency -source -fall -late 249.9 [get_clocks lane_rclk_$lane]
}

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# scan_clk
# scan_clk reaches only the clock multiplexers of both levels, which pass the
# functional clocks in this mode. the partitions' views serve both modes and
# keep their scan_clk arcs, so scan_clk is held low here as the multiplexers
# hold it.
set_case_analysis 0 [get_ports scan_clk]

# functional mode: the clock multiplexers pass the functional clocks
set_case_analysis 0 [get_ports scan_mode]
# functional mode: scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# pose port
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 500 [get_ports {pose_valid pose_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {pose_valid pose_data[*]}]
set_output_delay {*}$core_outside -max 500 [get_ports pose_ready]
set_output_delay {*}$core_outside -min 0 [get_ports pose_ready]

# sample port
set_output_delay {*}$core_outside -max 450 [get_ports {sample_valid sample_data[*] sample_eye sample_sol sample_sof}]
set_output_delay {*}$core_outside -min 0 [get_ports {sample_valid sample_data[*] sample_eye sample_sol sample_sof}]
set_input_delay {*}$core_outside -max 450 [get_ports sample_ready]
set_input_delay {*}$core_outside -min 0 [get_ports sample_ready]

# register ring
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max 4000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 4000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# lane data at the partition pins, captured there on the falling edge
for {set lane 0} {$lane < 8} {incr lane} {
  set_input_delay -clock lane_rclk_$lane -max 1000 [get_ports lane_data_$lane\[*\]]
  set_input_delay -clock lane_rclk_$lane -min 200 [get_ports lane_data_$lane\[*\]]
}

# scan ports, which carry nothing while scan_en is 0
set_input_delay {*}$core_outside -max 500 [get_ports scan_in[*]]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in[*]]
set_output_delay {*}$core_outside -max 500 [get_ports scan_out[*]]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out[*]]
# scan ports: scan_en is held at 0, so no scan flop takes its scan input. a
# chain may start on a ring_clk flop, so the inputs keep a loose bound of half
# a shift cycle in place of a false path.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in[*]]
# scan ports: the bound above replaces the hold checks
set_false_path -hold -from [get_ports scan_in[*]]
# scan ports: scan_out carries no data in this mode, and the last flop of a
# partition's chain drives it on any of its clocks
set_false_path -to [get_ports scan_out[*]]

# Gray write-pointer copies into deskew control
for {set lane 0} {$lane < 8} {incr lane} {
  set first_stage [get_pins u_deskew_control/g_lane\[$lane\].u_wptr_sync/meta*/D]
  # crossing: one bit of the pointer changes at a time, so each bit is bounded
  # from the partition's lane clock pin to the first synchronizer stage
  set_max_delay 800 -ignore_clock_latency -from [get_clocks lane_rclk_$lane] -to $first_stage
  # crossing: the bound above replaces the hold check
  set_false_path -hold -from [get_clocks lane_rclk_$lane] -to $first_stage
}

# configuration and status handshakes
# crossing: the data is held until its request has passed a two-stage
# synchronizer, so one core period bounds every bit
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# crossing: as above, from the ring side
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# crossing: the bound replaces the hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# crossing: the bound replaces the hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# asynchronous resets
set reset_ports [get_ports {core_rst_n ring_rst_n lane_rst_n_*}]
# asynchronous inputs: each reset is synchronized where it is used, at the top
# and in every partition, and one core period bounds its spread over the die
set_max_delay 1000 -from $reset_ports
# asynchronous inputs: the bound above replaces the hold checks
set_false_path -hold -from $reset_ports
