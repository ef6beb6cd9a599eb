include = "signoff/warp_lane.limits.toml"
design = "designs/warp_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/17_final.odb"
gds = "build/lane/17_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/warp_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warp_lane.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[timing.port]]
name = "lane_data*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "win_data*"
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["dsk_pop", "dsk_flush_req"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chain, one at each change of clock tree and one before scan_out"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan flops, the chain and its lockup latches are added after synthesis; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "lane_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync", "u_ring_core_reset_sync.meta", "u_ring_core_reset_sync.sync", "u_lane_reset_sync.meta", "u_lane_reset_sync.sync", "u_ring_reset_sync.meta", "u_ring_reset_sync.sync"]
reason = "each raw reset enters only its two-stage reset synchronizers, which assert at once and release on their own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_link.u_elastic_buffer.wptr_gray", "u_lane_link.u_elastic_buffer.rptr_gray"]
reason = "Gray pointers of the elastic buffer, one bit changing at a time, into two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_link.u_elastic_buffer.hold", "u_lane_link.u_elastic_buffer.held", "u_lane_link.u_elastic_buffer.report"]
reason = "levels of the two-sided reset handshake of the elastic buffer, each held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_link.u_aligner.locked"]
reason = "lock status of the aligner into core_clk for dsk_lock, a level that changes only on lock and unlock"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane_link.u_ring_regs.u_config.load_toggle", "u_lane_link.u_ring_regs.u_config.toggle_seen", "u_lane_link.u_ring_regs.u_config.dst_loaded", "u_lane_link.u_ring_regs.u_status.request", "u_lane_link.u_ring_regs.u_status.request_seen"]
reason = "toggles and acknowledges of the configuration and status handshakes between ring_clk and lane_rclk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core_reset_sync.sync"]
reason = "the core reset as ring_clk sees it, synchronized again into lane_rclk, where it holds the working copy of the lane configuration at its default"

[[crossing]]
scheme = "qualified"
from = ["u_lane_link.u_elastic_buffer.g_entry[*].value"]
to = ["u_lane_link.u_elastic_buffer.read_word"]
reason = "elastic-buffer words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_lane_link.u_ring_regs.u_config.hold_value"]
to = ["u_lane_link.u_ring_regs.u_config.dst_value"]
reason = "configuration value held in ring_clk and taken in lane_rclk on the synchronized load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_lane_link.u_ring_regs.u_status.hold_value"]
to = ["u_lane_link.u_ring_regs.u_status.dst_value"]
reason = "status value held in lane_rclk and taken in ring_clk on the synchronized request"

[[crossing]]
scheme = "static"
from = ["grp_lane_id"]
reason = "partition index strap, tied by the top for each copy, which never changes while the partition runs"
