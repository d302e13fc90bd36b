kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_64x256 = 4.0 }

[timing]
max_delay_ns = 0.891

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 1.782
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.025, 0.356]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 0.802]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Scan capture: every register on clk_scan; inputs and outputs at the tester's timing, against the mean clk_scan arrival
[[timing.clock]]
name = "clk_scan"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
optional = true

[[timing.port]]
name = "lane_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0
optional = true

[[timing.port]]
name = "link_*"
modes = ["capture"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
optional = true

[[timing.port]]
name = "ring_*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
optional = true

[[timing.port]]
name = "scan_in*"
modes = ["capture"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
optional = true

[[timing.port]]
name = "scan_out*"
modes = ["capture"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0
optional = true

[[goal]]
figure = "bench_towers_per_crossing"
min = 84

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline fixed at RTL freeze: 52% utilization of cells and SRAMs, 2:1 west to east
[[goal]]
figure = "die_area_um2"
max = 32042
