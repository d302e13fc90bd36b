source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/eco
file mkdir $out

read_corner_views $timing_corners
read_db $build_dir/route/$top.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_shift_mode $timing_corners
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]

proc corner_summary {label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s WNS %.1f ps hold %.1f ps" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "eco: $label: [join $text {, }]"
}

proc instance_count {} {
  llength [[ord::get_db_block] getInsts]
}

# TIMING ON SIGN-OFF PARASITICS
read_spef $out/route.spef
corner_summary "routed, sign-off extraction"
set report $out/hold_before.rpt
foreach scene [sta::scenes] {
  report_checks -scenes [$scene name] -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $report
}

# HOLD REPAIR
# Fill is taken out so that the new buffers find room next to their loads, and laid again before the
# router runs, because the decap cells carry M1 shapes.
set before [instance_count]
remove_fillers
set cells [instance_count]
global_route -start_incremental
# Only the ends under the margin are padded. By default the repair also pads ends that meet it
# narrowly, which took 1,374 buffers for 8 ends here.
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set added [expr {[instance_count] - $cells}]
puts "eco: $added cells added by hold repair"

if {$added > 0} {
  detailed_placement
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
  finish_route
} else {
  global_route -end_incremental
  filler_placement [concat $decap_cells $filler_cells]
  global_connect
}
check_placement -verbose

detailed_route -check_only -output_drc $out/drc_check.rpt
set file [open $out/drc_check.rpt r]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
if {!$violations && [string trim $text] ne ""} {
  error "eco: $out/drc_check.rpt holds no marker in the known form"
}

write_db $out/$top.odb
write_def $out/$top.def
puts "eco: $added hold cells, [expr {[instance_count] - $before}] instances more in all, $violations routing violations"
if {$violations} {
  error "eco: $violations routing violations left, see $out/drc_check.rpt"
}
