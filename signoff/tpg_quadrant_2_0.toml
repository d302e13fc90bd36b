include = "signoff/tpg_quadrant.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_link"]]

[vars]
stage = "final"

[files]
synth = "build/flow_2_0/synth/tpg_quadrant.v"
def = "build/flow_2_0/$stage/tpg_quadrant.def"
gds = "build/flow_2_0/final/tpg_quadrant.gds"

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

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.356]
load_ff = 10.0

# Coverage
[[coverage.exclude]]
module = "ring_node"
text = ["default: begin"]
reason = "the state register holds only its five named codes: reset loads the idle code and every arm of the case loads a named one, so no input reaches the default arm"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a synchronizer in every domain that it clears"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_link_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "scan_mode holds every reset synchronizer released in shift and in capture"

[[crossing]]
scheme = "static"
from = ["scan_mode", "scan_en"]
reason = "held constant in each mode by case analysis"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_req", "u_config.core_ack", "u_config.core_in_reset"]
reason = "four-phase handshake between clk_ring and clk_core, and the core's reset state seen by the ring node"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command", "u_ring.address", "u_ring.data"]
reason = "request held stable while ring_req is high; the core samples it only after its synchronized copy of ring_req"

[[crossing]]
scheme = "qualified"
from = ["u_config.resp_status", "u_config.resp_rdata"]
reason = "response loaded only at the core edge that raises core_ack and cleared by no reset, so it holds from before core_ack rises until the ring node has dropped its request and seen core_ack low; the ring node samples it only after its synchronized copy of core_ack"

# Structure
[[allow]]
what = "constant_output"
names = ["link_data[142]", "link_data[143]", "link_data[144]", "link_data[145]", "link_data[146]", "link_data[147]", "link_data[148]", "link_data[149]", "link_data[150]", "link_data[151]", "link_data[152]", "link_data[153]", "link_data[154]", "link_data[155]", "link_data[156]", "link_data[157]", "link_data[158]", "link_data[159]"]
reason = "the frame uses 1,960 of 2,240 bits, and bits 142 to 159 of every link word are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_ring or clk_link to clk_core"

# Release 2.0 is built again in every layer, inside the block of release 1.4
[frozen]
start = "build/flow/place/tpg_quadrant.def"
keep = ["pins", "pin_order", "outline"]
reason = "the chip's top is unchanged around the block, so pins, pin order and outline are those of release 1.4, which releases 1.1 to 1.4 kept frozen from the placed design of release 1.0 that this start is; cells, places, wires and the clock tree are built again from synthesis in the second revision's new layers, and equivalence with the release 2.0 RTL covers the logic"

# Targets of the rebuild
[[goal]]
figure = "setup_slack_ns"
min = 0.080

# Hand-off views of release 2.0, written by make views-2.0, and the spare list of make spare-list-2.0
[[rebuilt]]
committed = "views/2.0/tpg_quadrant.lef"
built = "build/flow_2_0/views/tpg_quadrant.lef"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant_ss.lib"
built = "build/flow_2_0/views/tpg_quadrant_ss.lib"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant_ff.lib"
built = "build/flow_2_0/views/tpg_quadrant_ff.lib"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant_test_ss.lib"
built = "build/flow_2_0/views/tpg_quadrant_test_ss.lib"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant_test_ff.lib"
built = "build/flow_2_0/views/tpg_quadrant_test_ff.lib"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant.pins"
built = "build/flow_2_0/views/tpg_quadrant.pins"

[[rebuilt]]
committed = "views/2.0/tpg_quadrant_spares.csv"
built = "build/flow_2_0/spare_list/spares.csv"
