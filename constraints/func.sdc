source [file join [file dirname [info script]] common.sdc]

# CLOCKS
# clk_link comes from the same PLL as clk_core and rises with every second core edge, so the paths
# between the two are timed both ways like any synchronous pair.
create_clock -name clk_core -period 891 [strict get_ports clk_core]
create_clock -name clk_link -period 1782 -waveform {0 891} [strict get_ports clk_link]
create_clock -name clk_ring -period 20000 [strict get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional operation holds both scan controls low, so the root muxes select the functional clocks.
set_case_analysis 0 [strict get_ports {scan_mode scan_en}]

# clk_scan and the chain inputs are idle outside mode shift.
set_case_analysis 0 [strict get_ports {clk_scan scan_in[*]}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {clk_core clk_link clk_ring}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {rst_core_n rst_link_n rst_ring_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {lane_data[*] lane_mark[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {ring_in_data[*] ring_in_valid}]
set_load 4 [strict get_ports {link_data[*]}]
set_load 10 [strict get_ports {ring_out_data[*] ring_out_valid}]
set_load 10 [strict get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set link_outside [at_mean_arrival clk_link]
set ring_outside [at_mean_arrival clk_ring]

# LANE INPUTS
set lane_inputs [strict get_ports {lane_data[*] lane_mark[*]}]
set_input_delay {*}$core_outside -max 356 $lane_inputs
set_input_delay {*}$core_outside -min 25 $lane_inputs

# LINK OUTPUTS
set link_outputs [strict get_ports {link_data[*]}]
set_output_delay {*}$link_outside -max 802 $link_outputs
set_output_delay {*}$link_outside -min 0 $link_outputs

# SCAN OUTPUTS
# Every chain ends on a clk_core flop, so the scan outputs switch with clk_core in this mode too.
# Nothing samples them here. They keep the share of the period that mode shift gives them (40%) and
# their hold check.
set scan_outputs [strict get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -max 356 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# CONFIGURATION RING
set ring_inputs [strict get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [strict get_ports {ring_out_data[*] ring_out_valid}]
set_input_delay {*}$ring_outside -max 10000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 10000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# RING TO CORE HANDSHAKE
# clk_ring is asynchronous to clk_core. Every path between the two belongs to the four-phase handshake,
# whose request and acknowledge enter two-flop synchronizers while the request and response words are
# held stable. One core period bounds each path so that the held words settle before the synchronized
# flag is used, and hold is not checked on any of them.
set ring_clock [strict get_clocks clk_ring]
set core_clock [strict get_clocks clk_core]
set_max_delay 891 -ignore_clock_latency -from $ring_clock -to $core_clock
set_max_delay 891 -ignore_clock_latency -from $core_clock -to $ring_clock
set_false_path -hold -from $ring_clock -to $core_clock
set_false_path -hold -from $core_clock -to $ring_clock

# RESETS
# The reset pins assert asynchronously and reach only the clear pins of the reset synchronizers, which
# re-time the release in each domain. One core period bounds the pin to those pins, and removal is not
# checked because the synchronizer absorbs a release that lands near a clock edge.
set reset_pins [strict get_ports {rst_core_n rst_link_n rst_ring_n}]
set_max_delay 891 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins
