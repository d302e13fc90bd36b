source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/route
file mkdir $out

read_corner_views $timing_corners
read_db $build_dir/cts/$top.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_test_modes $timing_corners
# The stage's own reports time the gate enables with the same budget, the final stage without it.
puts "route: [budget_enables] gate enables timed $enable_budget ps early"
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set spares_before [spare_state]
puts "route: [protect_spares] spare nets closed to repair"

# Nets that the markers of a checker's report name, supply nets aside.
proc marked_nets {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set names {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni $names && $name ni {VDD VSS}} {
        lappend names $name
      }
    }
  }
  return $names
}

# Markers in a report of the router's checker; a report that holds text but no marker is unreadable.
proc marker_count {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  set count [regexp -all -line {^\s*violation type:} $text]
  if {!$count && [string trim $text] ne ""} {
    error "route: $path holds no marker in the known form"
  }
  return $count
}

# GLOBAL ROUTE
# The route must close without overflow, or the stage stops here.
global_route -congestion_report_file $out/congestion.rpt
estimate_parasitics -global_routing
scene_summary route "global route"

# REPAIR ON GLOBAL ROUTES
# The scan controls are released for the repair of the limits, as in the clock tree stage.
global_route -start_incremental
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $routed_hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
scene_summary route "repaired on global routes"

# ANTENNAS
# The kit's technology LEF has no antenna rules and its libraries no diode, so this only confirms it.
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  error "route: $antennas antenna violations on global routes"
}

# FILL
# Decap cells carry M1 shapes, so the rows are filled before detailed routing, decap first and filler
# cells in the gaps that no decap fits.
filler_placement [concat $decap_cells $filler_cells]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out/drc.rpt -verbose 1

# Where a wide trunk wire meets its tapered end at a pin, the router can leave a marker (RECTONLY on M6)
# that its own passes do not open. finish_route mends what is left and changes nothing on a clean route.
finish_route

# REPAIR ON EXTRACTED WIRES
repair_routed_timing -setup_margin $setup_margin -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]

# MARKERS LEFT BY THE REPAIR
# The repair reroutes what it changes, and on a layout with spare groups it left a spacing marker on
# a trunk wire (M6) that finish_route could not open. The wires of every net that a marker names are
# taken up and routed again.
detailed_route -check_only -output_drc $out/drc_repair.rpt
set marked [marked_nets $out/drc_repair.rpt]
if {[llength $marked]} {
  puts "route: [llength $marked] nets rerouted after repair, such as [lindex $marked 0]"
  global_route -start_incremental
  foreach name $marked {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $out/drc_reroute.rpt -verbose 1
  finish_route
}

detailed_route -check_only -output_drc $out/drc_check.rpt
set violations [marker_count $out/drc_check.rpt]
puts "route: $violations violations after detailed routing"
check_spares route $spares_before

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/$top.spef
read_spef $out/$top.spef
scene_summary route "extracted"

set report $out/timing.rpt
set file [open $report w]
puts $file "Routed design with extracted parasitics ([file tail $platform_dir]/rcx_patterns.rules), propagated clocks, modes func, shift and capture at [join $timing_corners {, }].\n"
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

if {$violations} {
  error "route: $violations routing violations left, see $out/drc_check.rpt"
}
