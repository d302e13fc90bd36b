source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/final

read_corner_views $timing_corners
read_db $out/$top.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_test_modes $timing_corners

set block [ord::get_db_block]
set faults {}

# TIMING ON EXTRACTED WIRES
read_spef $out/$top.spef

set report $out/timing.rpt
set file [open $report w]
puts $file "Final design with parasitics extracted by OpenROAD ([file tail $platform_dir]/rcx_patterns.rules and the kit's cut resistances), propagated clocks, modes func, shift and capture at [join $timing_corners {, }].\n"
close $file
foreach scene [sta::scenes] {
  set name [$scene name]
  tee -file $report -append "report_check_types -scenes $name -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators"
  tee -file $report -append "report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1"
  tee -file $report -append "report_checks -scenes $name -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1"
}
tee -file $report -append {report_clock_latency}
tee -file $report -append {report_design_area}
tee -file $report -append {report_wire_length -summary}

# REGIONAL GATES
# Each gate's enable must be stable a setup time before the gate's own clock edge, which comes early
# by the delay of the tree below it.
set file [open $out/gates.rpt w]
puts $file [format "%-24s %12s %12s" gate "enable setup" "enable hold"]
set enable_slacks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    set pin [sta::db_to_sta_pin [$inst findITerm ENA]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend enable_slacks [list $setup $hold]
    puts $file [format "%-24s %12.1f %12.1f" [string map {\\ {}} [$inst getName]] $setup $hold]
  }
}
close $file
puts [format "final: enable slack at %d regional gates, setup %.1f ps, hold %.1f ps at worst" [llength $enable_slacks] \
  [tcl::mathfunc::min {*}[lmap pair $enable_slacks {lindex $pair 0}]] [tcl::mathfunc::min {*}[lmap pair $enable_slacks {lindex $pair 1}]]]

set table [open $out/summary.txt w]
puts $table [format "%-18s %9s %9s %9s %9s" scene setup setup_tns hold hold_tns]
foreach scene [sta::scenes] {
  puts $table [format "%-18s %9.1f %9.1f %9.1f %9.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
}
close $table

set summary {}
foreach scene [sta::scenes] {
  set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
  lappend summary [format "%s WNS %.1f ps TNS %.1f ps hold %.1f ps" [$scene name] $setup \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] $hold]
  if {$setup < 0 || $hold < 0} {
    lappend faults "timing fails at [$scene name]"
  }
}
puts "final: [join $summary {, }]"

if {[llength $faults]} {
  error "final: [join $faults {; }]"
}
