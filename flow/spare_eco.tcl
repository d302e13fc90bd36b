source [file join [file dirname [info script]] spare_settings.tcl]
set out $eco_dir
file mkdir $out

read_corner_views $eco_corners
read_db $start_dir/$top.odb
set ::clock_tree_built 1
read_eco_modes $eco_corners
source $platform_dir/setRC.tcl
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  error "spare eco: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc scene_summary {label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s %.1f/%.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "spare eco: $label, setup/hold ps: [join $text {, }]"
}

# START, ON SIGN-OFF PARASITICS
read_spef $start_dir/$top.spef
scene_summary "release 1.2"
write_summary $out/timing_start.txt

# Every start cell keeps its master, place and orientation, and every start net its pins.
set start_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}
if {[llength [lsearch -all -glob [dict keys $start_cells] spare_*]]} {
  fail "the start database already holds spare cells"
}

remove_fillers
global_route -start_incremental

# GRID
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set rows [expr {max(1, round($core_height / $spare_pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
puts [format "spare eco: core %.3f x %.3f um, %d columns of %.3f um and %d rows of %.3f um, %d points" \
  $core_width $core_height $columns $pitch_x $rows $pitch_y [expr {$columns * $rows}]]

# SRAMs with their halo and a margin, in um.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [expr {$macro_halo + $spare_macro_margin}]
    lappend keepouts [list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
      [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
}

proc kept_out {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

proc inside_core {x y} {
  global core_x core_y core_width core_height
  return [expr {$x >= $core_x + 1.0 && $x <= $core_x + $core_width - 1.0 && $y >= $core_y + 1.0 && $y <= $core_y + $core_height - 1.0}]
}

# A point on an SRAM or its halo moves to the nearest free row. The candidates are the point taken
# straight out of each side of the SRAMs that hold it, until none holds it.
proc free_point {x y} {
  global keepouts
  set candidates [list [list $x $y]]
  for {set step 0} {$step < 4} {incr step} {
    set best {}
    foreach point $candidates {
      lassign $point px py
      if {[inside_core $px $py] && ![kept_out $px $py]} {
        set gap [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $gap < [lindex $best 0]} {
          set best [list $gap $px $py]
        }
      }
    }
    if {$best ne {}} {
      return [lrange $best 1 2]
    }
    set next {}
    foreach point $candidates {
      lassign $point px py
      foreach box $keepouts {
        lassign $box x0 y0 x1 y1
        if {$px > $x0 && $px < $x1 && $py > $y0 && $py < $y1} {
          lappend next [list $x0 $py] [list $x1 $py] [list $px $y0] [list $px $y1]
        }
      }
    }
    set candidates $next
  }
  fail [format "no free row found near %.1f %.1f" $x $y]
}

set points {}
set moved 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    lassign [free_point $x $y] fx fy
    if {$fx != $x || $fy != $y} {
      incr moved
    }
    lappend points [list $x $y $fx $fy]
  }
}
puts "spare eco: [llength $points] groups, $moved of them moved off an SRAM or its halo"

# GROUPS
# Each group's cells start on its point and are legalized into the nearest free sites, with every start
# cell locked.
set tie_master [$db findMaster $spare_tie]
set groups {}
set spares {}
set group_number 0
foreach point $points {
  lassign $point grid_x grid_y x y
  set prefix spare_$group_number
  set location [list [expr {round($x * $units)}] [expr {round($y * $units)}]]
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]
  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    regexp {^([A-Z]+\d*)} $master_name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
          $iterm connect $tie_net
        }
      }
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  dict set groups $group_number [list $grid_x $grid_y $x $y $members]
  lappend spares {*}$members
  incr group_number
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The router's legalizer and placement check take the lane channels' partial blockages as hard ones, so
# a channel could hold no group. The blockages are lifted for legalization and put back without the
# rows that a group took, so that the database stays legal for later placement steps.
set channel_blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend channel_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]]
  odb::dbBlockage_destroy $blockage
}
detailed_placement

proc put_blockage {x0 y0 x1 y1 density soft} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}

foreach entry $channel_blockages {
  lassign $entry x0 y0 x1 y1 density soft
  set bands {}
  foreach inst $spares {
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend bands [list [$box yMin] [$box yMax]]
    }
  }
  set cursor $y0
  foreach band [lsort -integer -index 0 $bands] {
    lassign $band low high
    if {$low > $cursor} {
      put_blockage $x0 $cursor $x1 $low $density $soft
    }
    if {$high > $cursor} {
      set cursor $high
    }
  }
  if {$cursor < $y1} {
    put_blockage $x0 $cursor $x1 $y1 $density $soft
  }
}
puts "spare eco: [llength $channel_blockages] channel blockages put back as [llength [$block getBlockages]]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set worst_move 0.0
dict for {number group} $groups {
  lassign $group grid_x grid_y x y members
  foreach inst $members {
    lassign [$inst getLocation] cx cy
    set worst_move [expr {max($worst_move, abs([um $cx] - $x) + abs([um $cy] - $y))}]
  }
}
puts [format "spare eco: %d spare cells placed, legalization moved one by %.1f um at most" [llength $spares] $worst_move]

# FILL, SUPPLIES AND THE TIE NETS
# Fill and decap go back and the supplies are joined before any wire is drawn beside the new cells.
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

# Start cells and nets as they were.
set changed_cells {}
set end_cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set end_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changed_cells "$name removed"
  } elseif {[dict get $end_cells $name] ne $entry} {
    lappend changed_cells "$name [dict get $end_cells $name], was $entry"
  }
}
set added [lsearch -all -inline -not -glob [lmap name [dict keys $end_cells] {expr {[dict exists $start_cells $name] ? [continue] : $name}}] spare_*]
if {[llength $added]} {
  lappend faults "[llength $added] cells added that are no spares, first [lindex $added 0]"
}
if {[llength $changed_cells]} {
  lappend faults "[llength $changed_cells] start cells changed, first [lindex $changed_cells 0]"
}
set changed_nets 0
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [net_pins $net] ne $pins} {
    incr changed_nets
  }
}
if {$changed_nets} {
  lappend faults "$changed_nets start nets lost or gained pins"
}

# Every input of a group on its own tie net, and every output open.
dict for {number group} $groups {
  set members [lindex $group 4]
  set tie_net [[[lindex $members 0] findITerm L] getNet]
  foreach inst [lrange $members 1 end] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend faults "output [$inst getName]/[[$iterm getMTerm] getName] is on a net"
        }
      } elseif {[$iterm getNet] ne $tie_net} {
        lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is not on [$tie_net getName]"
      }
    }
  }
}

# Group places: the mean of each group's cells.
set centres {}
dict for {number group} $groups {
  set xs {}
  set ys {}
  foreach inst [lindex $group 4] {
    set box [$inst getBBox]
    lappend xs [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
    lappend ys [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  }
  dict set centres $number [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc nearest_group {x y} {
  global centres
  set best {}
  dict for {number centre} $centres {
    lassign $centre cx cy
    set gap [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $number $gap]
    }
  }
  return $best
}

# Route distance from every logic cell to its nearest group.
set worst_reach {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match spare_* [$inst getName]] \
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic_cells
  set box [$inst getBBox]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  lassign [nearest_group $x $y] number gap
  if {$worst_reach eq {} || $gap > [lindex $worst_reach 0]} {
    set worst_reach [list $gap [plain_name [$inst getName]] $x $y $number]
  }
}
lassign $worst_reach reach reach_cell reach_x reach_y reach_group
puts [format "spare eco: %d logic cells, the farthest from a group is %s at %.1f %.1f, %.1f um from group %d" \
  $logic_cells $reach_cell $reach_x $reach_y $reach $reach_group]
if {$reach > $spare_reach_limit} {
  lappend faults [format "%s is %.1f um from the nearest group, over %.1f um" $reach_cell $reach $spare_reach_limit]
}

# Groups in each lane channel, whose partial blockages mark them.
set channels [lmap entry $channel_blockages {lmap value [lrange $entry 0 3] {um $value}}]
if {![llength $channels]} {
  lappend faults "no lane channel found"
}
set channel_lines {}
foreach channel [lsort -real -index 0 [lsort -real -index 1 $channels]] {
  lassign $channel x0 y0 x1 y1
  set held {}
  dict for {number centre} $centres {
    lassign $centre cx cy
    if {$cx >= $x0 && $cx <= $x1 && $cy >= $y0 && $cy <= $y1} {
      lappend held $number
    }
  }
  lappend channel_lines [format "%7.1f %7.1f %7.1f %7.1f  %s" $x0 $y0 $x1 $y1 [join $held " "]]
  if {![llength $held]} {
    lappend faults [format "lane channel at x %.1f to %.1f, y %.1f to %.1f holds no group" $x0 $x1 $y0 $y1]
  }
}

# CLOCK LEAVES
# A leaf is a buffer or gate that drives clock pins of clk_core registers. Its region is the first
# regional gate on the way back to the root, or none for the ungated tree.
set regional_gates {}
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_* $name]} {
    dict set regional_gates $name [regsub {^u_gate_} [regsub -all {\[|\]} $name {}] {}]
  }
}

set traced {}
proc region_of {net} {
  global traced regional_gates
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  set region ungated
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs [lmap input [$inst getITerms] {expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]}}]
    if {[dict exists $regional_gates [plain_name [$inst getName]]]} {
      set region [dict get $regional_gates [plain_name [$inst getName]]]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set region [region_of [[lindex $inputs 0] getNet]]
    }
  }
  dict set traced $name $region
  return $region
}

set leaves {}
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {[[[$iterm getInst] getMaster] isBlock] || $net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver NULL
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq "NULL"} {
    continue
  }
  set box [$driver getBBox]
  dict set leaves [$net getName] [list [region_of $net] [plain_name [$driver getName]] \
    [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}] [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]]
}
set ungated_leaves [llength [lsearch -all -index 0 [dict values $leaves] ungated]]
puts "spare eco: [dict size $leaves] clk_core leaves, $ungated_leaves of the ungated tree"
if {!$ungated_leaves} {
  lappend faults "no leaf of the ungated clk_core tree found"
}

# SPARE LIST
set file [open $out/spares.csv w]
puts $file "# Generated by make spare-eco from the release 1.3 database. Places in um; leaves of clk_core as net:driver:um."
puts $file "instance,master,group,x,y,ungated_leaf,gated_leaves"
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> number
  set box [$inst getBBox]
  set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
  set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
  set ungated ""
  set gated ""
  if {[[$inst getMaster] isSequential]} {
    set nearest {}
    dict for {net leaf} $leaves {
      lassign $leaf region driver lx ly
      set gap [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$region ne "ungated" && $gap > $spare_leaf_reach} {
        continue
      }
      if {![dict exists $nearest $region] || $gap < [lindex [dict get $nearest $region] 2]} {
        dict set nearest $region [list [plain_name $net] $driver $gap]
      }
    }
    if {![dict exists $nearest ungated]} {
      lappend faults "[$inst getName] has no ungated leaf"
    } else {
      set ungated [format "%s:%s:%.1f" {*}[dict get $nearest ungated]]
    }
    set entries {}
    foreach region [lsort [dict keys $nearest]] {
      if {$region ne "ungated"} {
        lappend entries [format "%s=%s:%s:%.1f" $region {*}[dict get $nearest $region]]
      }
    }
    set gated [join $entries " "]
  }
  puts $file [format "%s,%s,%d,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] $number $x $y $ungated $gated]
}
close $file

# GRID REPORT
set file [open $out/groups.rpt w]
puts $file [format "Grid of %d columns of %.3f um and %d rows of %.3f um over the core from %.3f %.3f; %d groups, %d moved off an SRAM or its halo." \
  $columns $pitch_x $rows $pitch_y $core_x $core_y [dict size $groups] $moved]
puts $file [format "Farthest logic cell from a group: %s at %.1f %.1f, %.1f um from group %d (limit %.1f um)." \
  $reach_cell $reach_x $reach_y $reach $reach_group $spare_reach_limit]
puts $file ""
puts $file [format "%5s %8s %8s %8s %8s %8s %8s" group grid_x grid_y point_x point_y mean_x mean_y]
dict for {number group} $groups {
  lassign $group grid_x grid_y x y
  puts $file [format "%5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $number $grid_x $grid_y $x $y {*}[dict get $centres $number]]
}
puts $file ""
puts $file "Lane channels (x0 y0 x1 y1, um) and the groups that they hold"
puts $file [join $channel_lines \n]
close $file

# SIZING CASE
# Groups within reach of the cells of each unit that a header flag would join.
set file [open $out/sizing.rpt w]
foreach unit $spare_case_units {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match $unit* [plain_name [$inst getName]]]} {
      set box [$inst getBBox]
      lappend xs [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2.0}]
      lappend ys [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2.0}]
    }
  }
  if {![llength $xs]} {
    lappend faults "no cell of $unit found"
    continue
  }
  set reach {}
  dict for {number centre} $centres {
    lassign $centre cx cy
    set nearest [tcl::mathfunc::min {*}[lmap x $xs y $ys {expr {abs($cx - $x) + abs($cy - $y)}}]]
    if {$nearest <= $spare_leaf_reach} {
      lappend reach [list $number $nearest]
    }
  }
  puts $file [format "%s: %d cells within x %.1f to %.1f, y %.1f to %.1f um; groups within %.0f um: %s" $unit [llength $xs] \
    [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] \
    $spare_leaf_reach [join [lmap entry [lsort -real -index 1 $reach] {format "%d (%.1f um)" {*}$entry}] ", "]]
}
close $file

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $out/$top.v

if {[llength $faults]} {
  fail [join [lrange $faults 0 19] {; }]
}
puts "spare eco: [llength $spares] spare cells in [dict size $groups] groups added, no start cell or net changed; placement, grid, wiring, antennas and routing clean"
