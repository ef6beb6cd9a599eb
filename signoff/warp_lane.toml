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
