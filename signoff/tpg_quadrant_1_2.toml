include = "signoff/tpg_quadrant.limits.toml"
design = "build/flow/release_1_2/design.json"
related_clocks = [["clk_core", "clk_link"]]

[vars]
eco = "function_eco"

[files]
synth = "build/flow/synth_1_2/tpg_quadrant.v"
def = "build/flow/$eco/tpg_quadrant.def"
gds = "build/flow/$eco/tpg_quadrant.gds"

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
workload = "+test=workload +cases=build/flow/release_1_2/tests/cases"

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
reason = "response held stable while core_ack is high; the ring node samples it only after its synchronized copy of core_ack"

# Structure
[[allow]]
what = "constant_output"
names = ["link_data[142]", "link_data[143]", "link_data[144]", "link_data[145]", "link_data[146]", "link_data[147]", "link_data[148]", "link_data[149]", "link_data[150]", "link_data[151]", "link_data[152]", "link_data[153]", "link_data[154]", "link_data[155]", "link_data[156]", "link_data[157]", "link_data[158]", "link_data[159]"]
reason = "the frame uses 1,960 of 2,240 bits, and bits 142 to 159 of every link word are zero"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk_ring or clk_link to clk_core"


# Functional ECO of release 1.2 on the database of release 1.1
[frozen]
start = "build/flow/capture_eco/tpg_quadrant.def"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the crossing-number ECO adds the fan-in cones of the new and changed registers of the patched synthesis, and removes the old cones that then drive nothing"
except = [
  # The 25 registers that the patched synthesis adds (crossing_offset, select_base[9], twr_count): new
  # sinks of the ungated clk_core tree, each on the leaf of its nearest neighbour.
  "u_config.crossing_offset[0]$_DFFE_PP_", "u_config.crossing_offset[10]$_DFFE_PP_", "u_config.crossing_offset[11]$_DFFE_PP_",
  "u_config.crossing_offset[1]$_DFFE_PP_", "u_config.crossing_offset[2]$_DFFE_PP_", "u_config.crossing_offset[3]$_DFFE_PP_",
  "u_config.crossing_offset[4]$_DFFE_PP_", "u_config.crossing_offset[5]$_DFFE_PP_", "u_config.crossing_offset[6]$_DFFE_PP_",
  "u_config.crossing_offset[7]$_DFFE_PP_", "u_config.crossing_offset[8]$_DFFE_PP_", "u_config.crossing_offset[9]$_DFFE_PP_",
  "u_config.select_base[9]$_DFFE_PP_", "u_slot_control.twr_count[0]$_DFFE_PP_", "u_slot_control.twr_count[10]$_DFFE_PP_",
  "u_slot_control.twr_count[11]$_DFFE_PP_", "u_slot_control.twr_count[1]$_DFFE_PP_", "u_slot_control.twr_count[2]$_DFFE_PP_",
  "u_slot_control.twr_count[3]$_DFFE_PP_", "u_slot_control.twr_count[4]$_DFFE_PP_", "u_slot_control.twr_count[5]$_DFFE_PP_",
  "u_slot_control.twr_count[6]$_DFFE_PP_", "u_slot_control.twr_count[7]$_DFFE_PP_", "u_slot_control.twr_count[8]$_DFFE_PP_",
  "u_slot_control.twr_count[9]$_DFFE_PP_",
  # The 242 gates of the old fan-in cones of the changed registers (access decode, read-back bits 0 to
  # 11, crossing number) that drive nothing once the registers take their new cones.
  "_51029_", "_51028_", "_51026_", "_51025_", "_51024_", "_51023_", "_51021_", "_51020_",
  "_51019_", "_51014_", "_51013_", "_51011_", "_51010_", "_51009_", "_51006_", "_51005_",
  "_51004_", "_51001_", "_50998_", "_50997_", "_50994_", "_50993_", "_50992_", "_50988_",
  "_50987_", "_51036_", "_51035_", "_51034_", "_51033_", "_51032_", "_51031_", "_51030_",
  "_51027_", "_51022_", "_51018_", "_51017_", "_51015_", "_51008_", "_51003_", "_50996_",
  "_50991_", "_50989_", "_50986_", "_50990_", "_50995_", "_51002_", "_51007_", "_51012_",
  "_51016_", "_50985_", "rebuffer3628", "_50984_", "_50983_", "rebuffer4551", "_43268_", "_43267_",
  "_43266_", "_43265_", "_43259_", "_43258_", "_43257_", "_43256_", "_43255_", "_43254_",
  "_43253_", "_43260_", "_43261_", "_43262_", "_43252_", "_43251_", "_43250_", "_43249_",
  "_43248_", "_43247_", "_43246_", "_43245_", "_43244_", "_43243_", "_43242_", "_43241_",
  "_43240_", "_43239_", "_43238_", "_43237_", "_43236_", "_43235_", "_43234_", "_43233_",
  "_43232_", "_43231_", "_43230_", "_43229_", "_43228_", "_43227_", "_43226_", "_43225_",
  "_43224_", "_43223_", "_43222_", "_43221_", "_43220_", "_43219_", "_43218_", "_43217_",
  "_43216_", "_43214_", "_43213_", "_43212_", "_43211_", "_43210_", "_43209_", "_43208_",
  "_43207_", "_43201_", "_43200_", "_43199_", "_43198_", "_43197_", "_43196_", "_43195_",
  "_43194_", "_43192_", "_43191_", "_43190_", "_43189_", "_43188_", "_43187_", "_43186_",
  "_43185_", "_43184_", "_43183_", "_43182_", "_43181_", "_43180_", "_43179_", "_43178_",
  "_43177_", "_43176_", "_43175_", "_43174_", "_43173_", "_43141_", "_43140_", "_43139_",
  "_43138_", "_43137_", "_43136_", "_43135_", "_43172_", "_43151_", "_43150_", "_43161_",
  "_43160_", "_43171_", "_43170_", "_43134_", "_43133_", "_43132_", "_43131_", "_43130_",
  "_43129_", "_43128_", "_43127_", "_43126_", "_43125_", "_43124_", "_43123_", "_43122_",
  "_43121_", "_43120_", "_43119_", "_43118_", "_43117_", "_43116_", "_43115_", "_43114_",
  "_43113_", "_43112_", "_43111_", "_43110_", "_43109_", "_43108_", "_43107_", "_43106_",
  "_43105_", "_43104_", "_43103_", "_43102_", "_43101_", "_43295_", "_43294_", "_43293_",
  "_43292_", "_43291_", "_43290_", "_43289_", "_43288_", "_43287_", "_43286_", "_43285_",
  "_43284_", "_43283_", "_43282_", "_43281_", "_43280_", "_43279_", "_43278_", "_43277_",
  "_43276_", "rebuffer720", "_43275_", "_43274_", "_43273_", "_43272_", "_43271_", "_43270_",
  "_43269_", "_43100_", "_43099_", "_43098_", "_43095_", "_43094_", "_43093_", "_43092_",
  "_43091_", "_43090_", "_43089_", "_43088_", "_43087_", "_43086_", "_43085_", "_43084_",
  "rebuffer705", "_43083_", "_43082_", "_43097_", "_43096_", "_72101_", "_72100_", "_72088_",
  "_72084_", "_72083_",
]

# Targets of the ECO. The patch is 25 new registers and the 487 cells of the new cones, and the odd
# group of new flops in a scan chain takes one inverter, so 513 cells at most may be added. The old
# cones of the changed registers leave 242 cells that drive nothing, and no more may go.
[[goal]]
figure = "cells_added"
max = 513

[[goal]]
figure = "cells_removed"
max = 242

# Hand-off views of release 1.2, written by make views-1.2
[[rebuilt]]
committed = "views/1.2/tpg_quadrant.lef"
built = "build/flow/views_1_2/tpg_quadrant.lef"

[[rebuilt]]
committed = "views/1.2/tpg_quadrant_ss.lib"
built = "build/flow/views_1_2/tpg_quadrant_ss.lib"

[[rebuilt]]
committed = "views/1.2/tpg_quadrant_ff.lib"
built = "build/flow/views_1_2/tpg_quadrant_ff.lib"

[[rebuilt]]
committed = "views/1.2/tpg_quadrant_test_ss.lib"
built = "build/flow/views_1_2/tpg_quadrant_test_ss.lib"

[[rebuilt]]
committed = "views/1.2/tpg_quadrant_test_ff.lib"
built = "build/flow/views_1_2/tpg_quadrant_test_ff.lib"

[[rebuilt]]
committed = "views/1.2/tpg_quadrant.pins"
built = "build/flow/views_1_2/tpg_quadrant.pins"
