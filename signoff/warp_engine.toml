include = ["signoff/warp_engine.limits.toml", "flow/top/power_sources.toml"]
design = "designs/warp_engine.json"
patience = 4

# the partition's views: the routed partition's by default; the early run of
# the test command takes its abstract from placement
[vars]
lane_views = "build/lane/views"

[files]
synth = "build/top/synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/warp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/warp_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "warp_lane"
lef = "$lane_views/warp_lane.lef"
gds = "build/lane/17_final.gds"
lib = { slow = "$lane_views/warp_lane_slow.lib", typical = "$lane_views/warp_lane_typical.lib", fast = "$lane_views/warp_lane_fast.lib" }

[[timing.port]]
name = "pose_ready"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "sample_ready"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one wherever a chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["pose_data[88]", "pose_data[89]"]
reason = "bits 89 and 88 of the pose word are reserved, and the Interface document (Pose port) says reserved bits are ignored"

[[inserted]]
hold = { scan_en = 0, "SDFH*/SI" = 0, "u_lane*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its chain segments and their lockup latches are added after synthesis: in the RTL each chain's scan_in goes straight to its partition, and in the layout a segment of the top's flops stands between them. In the functional mode that is compared, a scan flop's SI input and a partition's scan_in pin carry no function (the partition's RTL does not read scan_in), so both are held at 0. scan_en is held at its port and not at the flops' SE pins, so an SE pin wired to anything else still shows. The chains' shift path is tested by the own scan shift simulation"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.sync", "u_ring_core_reset_sync.meta", "u_ring_core_reset_sync.sync", "u_ring_reset_sync.meta", "u_ring_reset_sync.sync"]
reason = "each raw reset enters the top's two-stage reset synchronizers, which assert at once and release on their own clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n", "lane_rst_n_*"]
to = ["u_lane*.core_rst_n", "u_lane*.ring_rst_n", "u_lane*.lane_rst_n"]
reason = "the raw resets pass to each partition, whose own two-stage synchronizers take them; the partition's sign-off run checks those crossings"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.dsk_wptr_gray"]
reason = "each partition's Gray write pointer of its deskew buffer, one bit changing at a time, into two-stage synchronizers in core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_ring_regs.u_config.dst_loaded", "u_top_ring_regs.u_config.load_toggle", "u_top_ring_regs.u_config.toggle_seen", "u_top_ring_regs.u_status.request", "u_top_ring_regs.u_status.request_seen"]
reason = "toggles and acknowledges of the top node's configuration and status handshakes between ring_clk and core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring_regs.u_config.hold_value"]
to = ["u_top_ring_regs.u_config.dst_value"]
reason = "configuration value held in ring_clk and taken in core_clk on the synchronized load toggle"

[[crossing]]
scheme = "qualified"
from = ["u_top_ring_regs.u_status.hold_value"]
to = ["u_top_ring_regs.u_status.dst_value"]
reason = "status value held in core_clk and taken in ring_clk on the synchronized request"

[[crossing]]
scheme = "other"
from = ["u_lane*.scan_out"]
to = ["scan_out"]
reason = "the partitions' scan outputs, which carry data only in the shift mode; in the functional mode scan_out is not read"
