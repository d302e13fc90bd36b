source [file join [file dirname [info script]] capture_settings.tcl]
set out $eco_dir
file mkdir $out

read_corner_views $eco_corners
read_db $start_dir/$top.odb
set ::clock_tree_built 1
read_eco_modes $eco_corners
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use
unset_dont_use [get_lib_cells $delay_cells]

set block [ord::get_db_block]

proc scene_summary {label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s %.1f/%.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "capture_eco: $label, setup/hold ps: [join $text {, }]"
}

# START, ON SIGN-OFF PARASITICS
read_spef $start_dir/$top.spef
scene_summary "release 1.0 final"
write_summary $out/timing_start.txt
write_misses $out/hold_start.rpt $capture_hold_margin

set masters {}
set start_cells {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {![[$inst getMaster] isFiller]} {
    lappend start_cells $inst
  }
}

# DELAY ON THE LANE INPUTS
# Every register under the margin in capture gets one delay cell right ahead of its data pin, and the
# cell is sized up until the register meets the margin at every corner. A miss whose worst path does
# not start at a lane input has another cause and stops the stage.
set targets {}
foreach corner $eco_corners {
  foreach miss [hold_misses capture_$corner $capture_hold_margin] {
    lassign $miss endpoint class slack
    if {$class ni {"lane_data input" "lane_mark input"}} {
      error "capture_eco: $endpoint misses capture hold at $corner from a $class, not from a lane input"
    }
    if {![dict exists $targets $endpoint] || $slack < [dict get $targets $endpoint]} {
      dict set targets $endpoint $slack
    }
  }
}
puts "capture_eco: [dict size $targets] lane input registers under $capture_hold_margin ps of capture hold"

remove_fillers
global_route -start_incremental
set delays {}
set index 0
foreach endpoint [lsort -dictionary [dict keys $targets]] {
  set pin [get_pins $endpoint]
  set register [[sta::sta_to_db_pin $pin] getInst]
  lassign [$register getLocation] x y
  set units [$block getDbUnitsPerMicron]
  set delay [insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins $pin \
    -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
    -buffer_name capture_delay_$index -net_name capture_delay_$index]
  dict set delays $endpoint [list $delay 0]
  incr index
}

proc capture_hold {pin} {
  global eco_corners
  set worst {}
  foreach corner $eco_corners {
    set paths [find_timing_paths -scenes capture_$corner -to $pin -path_delay min -group_path_count 1]
    lappend worst [get_property [lindex $paths 0] slack]
  }
  return [tcl::mathfunc::min {*}$worst]
}

for {set round 1} {$round < [llength $delay_cells]} {incr round} {
  set short {}
  dict for {endpoint entry} $delays {
    lassign $entry delay size
    if {[capture_hold [get_pins $endpoint]] < $capture_hold_margin && $size + 1 < [llength $delay_cells]} {
      lappend short $endpoint
    }
  }
  if {![llength $short]} {
    break
  }
  foreach endpoint $short {
    lassign [dict get $delays $endpoint] delay size
    incr size
    replace_cell [get_cells [get_full_name $delay]] [lindex $delay_cells $size]
    dict set delays $endpoint [list $delay $size]
  }
  puts "capture_eco: round $round, [llength $short] delay cells sized up"
}

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
puts "capture_eco: [llength $added] cells added, [llength $resized] resized"

set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

filler_placement [concat $decap_cells $filler_cells]
global_connect
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
finish_route
check_placement -verbose -report_file_name $out/placement.rpt

# CHECKS
set faults {}

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins} {
  lappend faults "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out/grid_$net.rpt} message]} {
    lappend faults "supply net $net is not one connected grid: $message"
  }
}
set wiring [check_wiring]
if {$wiring} {
  lappend faults "$wiring wiring faults"
}
set antennas [check_antennas -report_file $out/antenna.rpt]
if {$antennas} {
  lappend faults "$antennas antenna violations"
}
detailed_route -check_only -output_drc $out/drc_check.rpt
set file [open $out/drc_check.rpt r]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations || [string trim $text] ne ""} {
  lappend faults "[expr {max($violations, 1)}] routing violations, see $out/drc_check.rpt"
}

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $out/$top.v

set file [open $out/changes.rpt w]
puts $file [format "%-40s %-24s %s" instance cell change]
foreach inst $added {
  puts $file [format "%-40s %-24s added" [$inst getName] [[$inst getMaster] getName]]
}
foreach inst $resized {
  puts $file [format "%-40s %-24s resized from %s" [$inst getName] [[$inst getMaster] getName] [dict get $masters [$inst getName]]]
}
close $file

if {[llength $faults]} {
  error "capture_eco: [join $faults {; }]"
}
puts "capture_eco: [llength $added] cells added, [llength $resized] resized, placement, grid, wiring, antennas and routing checks clean"
