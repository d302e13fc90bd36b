source [file join [file dirname [info script]] common.sdc]

# CLOCKS
create_clock -name clk_scan -period 10000 [strict get_ports clk_scan]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift holds scan_mode and scan_en high, so every register runs on clk_scan and takes its scan input.
set_case_analysis 1 [strict get_ports {scan_mode scan_en}]

# The functional clocks stop and the resets stay released for the whole of a shift.
set_case_analysis 0 [strict get_ports {clk_core clk_link clk_ring}]
set_case_analysis 1 [strict get_ports {rst_core_n rst_link_n rst_ring_n}]

# Functional inputs reach no register while every flop takes its scan input.
set_case_analysis 0 [strict get_ports {lane_data[*] lane_mark[*] ring_in_data[*] ring_in_valid}]

# DRIVE AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [strict get_ports {clk_scan scan_in[*]}]
set_load 10 [strict get_ports {scan_out[*]}]
set_load 4 [strict get_ports {link_data[*]}]
set_load 10 [strict get_ports {ring_out_data[*] ring_out_valid}]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]

# SCAN CHAINS
set scan_inputs [strict get_ports {scan_in[*]}]
set scan_outputs [strict get_ports {scan_out[*]}]
set_input_delay {*}$scan_outside -max 4000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 4000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs

# FUNCTIONAL OUTPUTS
# The link and ring outputs toggle while the chains shift, but nothing outside samples them then.
set functional_outputs [strict get_ports {link_data[*] ring_out_data[*] ring_out_valid}]
set_output_delay {*}$scan_outside 0 $functional_outputs
set_false_path -to $functional_outputs
