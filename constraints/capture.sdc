source [file join [file dirname [info script]] common.sdc]

# CLOCKS
# In capture every clock root selects clk_scan, so the core, link and ring trees run on one clock and
# the paths that mode func treats as crossings are synchronous here. Their hold checks are the point of
# this mode, so none of them is excepted.
create_clock -name clk_scan -period 10000 [strict get_ports clk_scan]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Capture holds scan_mode high and scan_en low: every register runs on clk_scan and takes its
# functional input, for one pulse between a load and an unload of the chains.
set_case_analysis 1 [strict get_ports scan_mode]
set_case_analysis 0 [strict get_ports scan_en]

# The functional clocks stop and the resets stay released. scan_mode also holds every reset
# synchronizer released, whatever the reset pins do.
set_case_analysis 0 [strict get_ports {clk_core clk_link clk_ring}]
set_case_analysis 1 [strict get_ports {rst_core_n rst_link_n rst_ring_n}]

# The regional clock gates have scan_en as their test enable, so in capture they follow their functional
# enables, as in mode func, and the enable checks of the gates are timed on clk_scan.

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {clk_scan scan_in[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {lane_data[*] lane_mark[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {ring_in_data[*] ring_in_valid}]
set_load 4 [strict get_ports {link_data[*]}]
set_load 10 [strict get_ports {ring_out_data[*] ring_out_valid}]
set_load 10 [strict get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

# LANE INPUTS
# The tester, or the chip's own scan logic in place of the deserializers, drives the lanes in capture, so
# the 25 ps of minimum input delay that mode func takes from the deserializers is not assumed here.
set lane_inputs [strict get_ports {lane_data[*] lane_mark[*]}]
set_input_delay {*}$scan_outside -max 4000 $lane_inputs
set_input_delay {*}$scan_outside -min 0 $lane_inputs

# LINK OUTPUTS
set link_outputs [strict get_ports {link_data[*]}]
set_output_delay {*}$scan_outside -max 4000 $link_outputs
set_output_delay {*}$scan_outside -min 0 $link_outputs

# CONFIGURATION RING
set ring_inputs [strict get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [strict get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$scan_outside -max 4000 $ring_inputs
set_input_delay {*}$scan_outside -min 0 $ring_inputs
set_output_delay {*}$scan_outside -max 4000 $ring_outputs
set_output_delay {*}$scan_outside -min 0 $ring_outputs

# SCAN CHAINS
# The chain inputs reach only the scan inputs of the first flops, which scan_en low leaves unselected,
# and the chain outputs show the last flops of the chains, which capture like any other.
set scan_inputs [strict get_ports {scan_in[*]}]
set scan_outputs [strict get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
