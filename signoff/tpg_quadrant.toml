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

# Ports that the limits leave without a driver or a load in some mode
[[timing.port]]
name = ["clk_*", "rst_*"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["link_*"]
modes = ["shift"]
load_ff = 4.0

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
load_ff = 10.0

# Coverage
[[coverage.exclude]]
module = "ring_node"
text = ["default: begin"]
reason = "the state register holds only its five named codes: reset loads the idle code and every arm of the case loads a named one, so no input reaches the default arm"
