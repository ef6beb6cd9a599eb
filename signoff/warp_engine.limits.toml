kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 3.0 }

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane_rclk_*"
modes = ["func"]
period_ns = 2.499
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "lane_data_*"
modes = ["func"]
input_ns = [0.2, 1.0]
against = "pin"

[[timing.port]]
name = "pose_*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "sample_*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_samples_per_cycle"
min = 6.1
