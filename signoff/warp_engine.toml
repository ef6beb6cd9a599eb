include = "signoff/warp_engine.limits.toml"
design = "designs/warp_engine.json"
patience = 4

[files]
synth = "build/top/synth.v"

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
lef = "build/lane/abstract/warp_lane.lef"
lib = { slow = "build/lane/abstract/warp_lane_slow.lib", typical = "build/lane/abstract/warp_lane_typical.lib", fast = "build/lane/abstract/warp_lane_fast.lib" }
