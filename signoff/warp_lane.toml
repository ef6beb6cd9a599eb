include = "signoff/warp_lane.limits.toml"
design = "designs/warp_lane.json"

[files]
synth = "build/lane/1_synth.v"
odb = "build/lane/9_detail_place.odb"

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
