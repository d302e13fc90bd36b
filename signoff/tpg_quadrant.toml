include = "signoff/tpg_quadrant.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/tpg_quadrant.v"
def = "build/flow/final/tpg_quadrant.def"
gds = "build/flow/final/tpg_quadrant.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[power]
workload = "test=workload"
