source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/place
file mkdir $out

read_corner_views slow
read_db $build_dir/pdn/$top.odb
read_sdc -mode func $func_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Repair picks from LVT and SLVT only. RVT is read for the port driver cell of the constraints.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Stitched on the global placement, so that repair buffers the long hops and legalization places the
# lockup latches.
source [file join [file dirname [info script]] scan_stitch.tcl]

# REPAIR
# scan_en is held at 0 by case analysis in this mode, so its net is buffered only with -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# DETAILED PLACEMENT
# The annealing moves cells on late paths, so the limits are repaired once more behind it.
detailed_placement
improve_placement
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# TIMING AT SS
# Clocks are still ideal. Every clock gets the same estimated insertion latency, and port budgets count
# from the mean arrival at the registers, so the estimate moves no slack before the tree is built.
set_clock_latency $clock_latency_estimate [all_clocks]
estimate_parasitics -placement
set report $out/timing.rpt
set header "Placed design at SS (0.63 V, 100 C) with the derates of [file tail $func_sdc]. Clocks are ideal\n"
append header "with an estimated insertion latency of $clock_latency_estimate ps on every clock.\n"
set file [open $report w]
puts $file $header
close $file
tee -file $report -append {report_worst_slack -max}
tee -file $report -append {report_tns}
tee -file $report -append {report_worst_slack -min}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout -violators}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 2 -digits 1}
tee -file $report -append {report_design_area}

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts [format "place: WNS %.1f ps, TNS %.1f ps at SS, ideal clocks with %s ps estimated latency" $wns $tns $clock_latency_estimate]

# TEST MODES AT SS
# Shift and capture get the same latency estimate. Hold is reported but not judged before the tree.
foreach {mode sdc} [list shift $shift_sdc capture $capture_sdc] {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [corner_libraries slow]
  read_sdc -mode $mode $sdc
  set_clock_latency $clock_latency_estimate [all_clocks]
}
set_mode func
estimate_parasitics -placement
foreach mode {shift capture} {
  set file [open $report a]
  puts $file "\nMode $mode at SS, ideal clocks with the same estimated latency.\n"
  close $file
  tee -file $report -append "report_check_types -scenes ${mode}_slow -max_slew -max_capacitance -max_fanout -violators"
  tee -file $report -append "report_checks -scenes ${mode}_slow -path_delay max -group_path_count 2 -digits 1"
  tee -file $report -append "report_checks -scenes ${mode}_slow -path_delay min -group_path_count 2 -digits 1"
}
scene_summary place "ideal clocks"
