source [file join [file dirname [info script]] spare_settings.tcl]
set out $spare_dir
file mkdir $out
set started [clock seconds]

read_views slow
read_db $spare_start_dir/$top.odb

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  error "spares: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# START
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
if {[llength [lsearch -all -glob [dict keys $start_cells] spare_*]]} {
  fail "the placed database already holds spare cells"
}
set start_area [cell_area]

# GRID
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_width [expr {[um [$core xMax]] - $core_x}]
set core_height [expr {[um [$core yMax]] - $core_y}]
set core_area [expr {$core_width * $core_height}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set rows [expr {max(1, round($core_height / $spare_pitch))}]
set pitch_x [expr {$core_width / $columns}]
set pitch_y [expr {$core_height / $rows}]
puts [format "spares: core %.3f x %.3f um, %d columns of %.3f um and %d rows of %.3f um, %d points" \
  $core_width $core_height $columns $pitch_x $rows $pitch_y [expr {$columns * $rows}]]

# SRAM keepouts, in um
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

# A point on an SRAM or its halo is taken straight out of each side of the SRAMs that hold it, and
# the nearest candidate that no SRAM holds is kept.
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
set shifted 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x + ($column + 0.5) * $pitch_x}]
    set y [expr {$core_y + ($row + 0.5) * $pitch_y}]
    lassign [free_point $x $y] fx fy
    if {$fx != $x || $fy != $y} {
      incr shifted
    }
    lappend points [list $x $y $fx $fy]
  }
}
puts "spares: [llength $points] groups, $shifted of them moved off an SRAM or its halo"

# GROUPS
# Inputs fill the first tie up to its load limit and then the next, a cell never split between two.
set tie_master [$db findMaster $spare_tie]
set groups {}
set spares {}
set tie_nets {}
set group_number 0
foreach point $points {
  lassign $point grid_x grid_y x y
  set prefix spare_$group_number
  set ties {}
  for {set index 0} {$index < $spare_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
    set net [odb::dbNet_create $block ${prefix}_tie_lo_$index]
    [$tie findITerm L] connect $net
    lappend ties $tie
    lappend tie_nets $net
  }
  set members $ties
  set tie_index 0
  set tie_load 0
  foreach {master_name count} $spare_group {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "no master $master_name"
    }
    regexp {^([A-Z]+\d*)} $master_name -> kind
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $kind]_$index]
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" ? $iterm : [continue]}
      }]
      if {$tie_load + [llength $inputs] > $spare_tie_loads} {
        incr tie_index
        set tie_load 0
      }
      if {$tie_index >= $spare_ties} {
        fail "group $group_number needs more than $spare_ties ties of $spare_tie_loads inputs"
      }
      set net [[[lindex $ties $tie_index] findITerm L] getNet]
      foreach iterm $inputs {
        $iterm connect $net
      }
      incr tie_load [llength $inputs]
      lappend members $inst
    }
  }
  foreach inst $members {
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
  }
  dict set groups $group_number [list $grid_x $grid_y $x $y $members]
  lappend spares {*}$members
  incr group_number
}

# LEGALIZATION
# The spare cells are legalized into the gaps of the placement with every design cell locked, so no
# design cell moves.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# The legalizer takes the lane channels' partial blockages as hard ones, so a channel could hold no
# group, and its placement check fails a fixed cell under one. The blockages are lifted for
# legalization and put back without the rows that a spare cell took, so the channels keep their limit
# elsewhere.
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
puts "spares: [llength $channel_blockages] channel blockages put back as [llength [$block getBlockages]]"
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $spares {
  $inst setPlacementStatus FIRM
}
file delete $out/placement.rpt
check_placement -verbose -report_file_name $out/placement.rpt

# KEPT OUT OF REPAIR
# The spare flops stay without dont_touch, because the clock-tree builder stops on one. Their pins are
# all on tie nets, which are kept as well, so that no tie repair can give a spare input a tie of its own.
foreach inst $spares {
  if {![[$inst getMaster] isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
foreach net $tie_nets {
  set_dont_touch [get_nets [$net getName]]
}

# CHECKS
set faults {}

set moved_cells 0
set worst_cell_move 0.0
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    continue
  }
  lassign [dict get $start_cells $name] master x y orient status
  lassign [$inst getLocation] now_x now_y
  if {$now_x != $x || $now_y != $y} {
    incr moved_cells
    lappend changed_cells $name
    set worst_cell_move [expr {max($worst_cell_move, [um [expr {abs($now_x - $x) + abs($now_y - $y)}]])}]
  }
  if {[[$inst getMaster] getName] ne $master || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    lappend changed_cells $name
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    lappend changed_cells $name
  }
}
puts [format "spares: %d design cells moved, by %.3f um at most" $moved_cells $worst_cell_move]
set changed_cells [lsort -unique $changed_cells]
if {[llength $changed_cells]} {
  lappend faults "[llength $changed_cells] design cells moved, resized, turned, released or removed, first [plain_name [lindex $changed_cells 0]]"
}

# Every input of a group on a tie net of its own group, within the load limit, and every output open.
set tie_loads {}
dict for {number group} $groups {
  set members [lindex $group 4]
  set ties [lrange $members 0 [expr {$spare_ties - 1}]]
  set own_nets [lmap tie $ties {[$tie findITerm L] getNet}]
  foreach inst [lrange $members $spare_ties end] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$iterm getNet] ne "NULL"} {
          lappend faults "output [$inst getName]/[[$iterm getMTerm] getName] is on a net"
        }
      } elseif {[$iterm getNet] ni $own_nets} {
        lappend faults "input [$inst getName]/[[$iterm getMTerm] getName] is on no tie of group $number"
      }
    }
  }
  foreach net $own_nets {
    set loads [expr {[llength [$net getITerms]] - 1}]
    lappend tie_loads $loads
    if {$loads > $spare_tie_loads} {
      lappend faults "[$net getName] has $loads loads, over $spare_tie_loads"
    }
  }
}
puts "spares: [llength $tie_loads] ties with [tcl::mathfunc::min {*}$tie_loads] to [tcl::mathfunc::max {*}$tie_loads] loads"

# Group places and legalization moves
set centres {}
set worst_spare_move 0.0
dict for {number group} $groups {
  lassign $group grid_x grid_y x y members
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [centre $inst] cx cy
    lappend xs $cx
    lappend ys $cy
    lassign [$inst getLocation] lx ly
    set worst_spare_move [expr {max($worst_spare_move, abs([um $lx] - $x) + abs([um $ly] - $y))}]
  }
  dict set centres $number [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts [format "spares: %d spare cells placed, legalization moved one by %.1f um at most" [llength $spares] $worst_spare_move]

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

# Route distance from every logic cell to its nearest group
set worst_reach {}
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [$master isBlock] || [string match spare_* [$inst getName]] \
      || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr logic_cells
  lassign [centre $inst] x y
  lassign [nearest_group $x $y] number gap
  if {$worst_reach eq {} || $gap > [lindex $worst_reach 0]} {
    set worst_reach [list $gap [plain_name [$inst getName]] $x $y $number]
  }
}
lassign $worst_reach reach reach_cell reach_x reach_y reach_group
puts [format "spares: %d logic cells, the farthest from a group is %s at %.1f %.1f, %.1f um from group %d" \
  $logic_cells $reach_cell $reach_x $reach_y $reach $reach_group]
if {$reach > $spare_reach_limit} {
  lappend faults [format "%s is %.1f um from the nearest group, over %.1f um" $reach_cell $reach $spare_reach_limit]
}

# Groups in each lane channel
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

set end_area [cell_area]
set start_utilization [expr {100.0 * $start_area / $core_area}]
set end_utilization [expr {100.0 * $end_area / $core_area}]
puts [format "spares: cell area %.1f to %.1f um2, utilization %.2f%% to %.2f%% of the core" \
  $start_area $end_area $start_utilization $end_utilization]

# SPARE LIST OF THE STAGE
# Each cell with its origin, orientation and every connected signal pin, which later stages must keep.
set file [open $out/spares.csv w]
puts $file "# Generated by flow/2_0/spares.tcl from the placed release 2.0 database. Places are cell origins in um."
puts $file "instance,master,group,x,y,orient,pins"
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> number
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName]=[[$iterm getNet] getName]
    }
  }
  puts $file [format "%s,%s,%d,%.3f,%.3f,%s,%s" [$inst getName] [[$inst getMaster] getName] $number \
    [um $x] [um $y] [$inst getOrient] [join [lsort $pins] " "]]
}
close $file

# GRID REPORT
set runtime [expr {[clock seconds] - $started}]
set file [open $out/groups.rpt w]
puts $file [format "Grid of %d columns of %.3f um and %d rows of %.3f um over the core from %.3f %.3f; %d groups, %d moved off an SRAM or its halo." \
  $columns $pitch_x $rows $pitch_y $core_x $core_y [dict size $groups] $shifted]
puts $file [format "%d cells a group, %d ties a group with %d to %d loads (limit %d)." [expr {[llength $spares] / [dict size $groups]}] \
  $spare_ties [tcl::mathfunc::min {*}$tie_loads] [tcl::mathfunc::max {*}$tie_loads] $spare_tie_loads]
puts $file [format "Farthest logic cell from a group: %s at %.1f %.1f, %.1f um from group %d (limit %.1f um)." \
  $reach_cell $reach_x $reach_y $reach $reach_group $spare_reach_limit]
puts $file [format "Legalization moved a spare cell %.1f um at most from its point; %d design cells moved (%.3f um at most)." \
  $worst_spare_move $moved_cells $worst_cell_move]
puts $file [format "Cell area %.1f to %.1f um2, utilization %.2f%% to %.2f%% of the core; %d s." \
  $start_area $end_area $start_utilization $end_utilization $runtime]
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

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [list $tap_cell] $out/$top.v

if {[llength $faults]} {
  fail [join [lrange $faults 0 19] {; }]
}
puts "spares: [llength $spares] spare cells in [dict size $groups] groups, no design cell changed, in $runtime s"
