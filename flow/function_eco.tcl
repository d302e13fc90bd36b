source [file join [file dirname [info script]] function_settings.tcl]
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

set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]

proc fail {message} {
  error "function eco: $message"
}

proc scene_summary {label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s %.1f/%.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "function eco: $label, setup/hold ps: [join $text {, }]"
}

# START, ON SIGN-OFF PARASITICS
read_spef $start_dir/$top.spef
scene_summary "release 1.1"
write_summary $out/timing_start.txt

source $patch_file
source $start_chains_file

set start_masters {}
set start_nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
  }
}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# Every net whose pins change is rerouted.
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc connect_pin {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The database keeps the brackets of instance names escaped, as the netlists of the flow name them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
    touch $net
  }
  return $net
}

# NEW FLOPS
# Each new register of the patched synthesis becomes the scan twin of its master, under its own name.
set new_flops {}
foreach flop [dict get $patch flops] {
  set name [db_name [dict get $flop name]]
  if {[$block findInst $name] ne "NULL"} {
    fail "new register $name already stands in the database"
  }
  set master [$db findMaster [scan_master [dict get $flop master]]]
  if {$master eq "NULL"} {
    fail "no master [scan_master [dict get $flop master]]"
  }
  set inst [odb::dbInst_create $block $master $name]
  dict for {pin net_name} [dict get $flop output] {
    output_net $inst $pin $eco_prefix$net_name
  }
  lappend new_flops $inst
}

# NET OF A PATCH REFERENCE
# Inside a cone the nets are new. At its edge they are the outputs of registers, macros and clock
# gates of the database, of the new flops, or ports.
set tie_count 0
proc reference_net {reference} {
  global eco_prefix tie_count
  set block [ord::get_db_block]
  if {[dict exists $reference net]} {
    set name $eco_prefix[dict get $reference net]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
    }
    touch $net
    return $net
  }
  if {[dict exists $reference inst]} {
    set inst [find_inst [dict get $reference inst]]
    return [output_net $inst [dict get $reference pin] ${eco_prefix}[dict get $reference inst]_[dict get $reference pin]]
  }
  if {[dict exists $reference port]} {
    set term [$block findBTerm [dict get $reference port]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      fail "no net on port [dict get $reference port]"
    }
    return [$term getNet]
  }
  if {[dict exists $reference const]} {
    set value [dict get $reference const]
    set master [expr {$value ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
    set name ${eco_prefix}tie_[incr tie_count]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
    touch $net
    return $net
  }
  fail "unread patch reference $reference"
}

foreach flop [dict get $patch flops] {
  connect_pin [[find_inst [dict get $flop name]] findITerm D] [reference_net [dict get $flop D]]
}

# CONES
set new_cells {}
foreach cell [dict get $patch cells] {
  set master [$db findMaster [dict get $cell master]]
  if {$master eq "NULL"} {
    fail "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master [db_name $eco_prefix[dict get $cell name]]]
  dict for {pin reference} [dict get $cell pins] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[dict get $cell master] has no pin $pin"
    }
    connect_pin $iterm [reference_net $reference]
  }
  lappend new_cells $inst
}

# CHANGED REGISTERS
# Their data pins leave the old cones for the new ones.
set old_data_nets {}
foreach register [dict get $patch changed] {
  set iterm [[find_inst [dict get $register name]] findITerm D]
  lappend old_data_nets [$iterm getNet]
  connect_pin $iterm [reference_net [dict get $register D]]
}

# DEAD GATES
# Backwards from the old data nets, every logic cell that now drives nothing goes, with its nets.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        return 0
      }
    }
  }
  return 1
}

set removed {}
set stack [lmap net $old_data_nets {$net getName}]
while {[llength $stack]} {
  set net [$block findNet [lindex $stack end]]
  set stack [lrange $stack 0 end-1]
  if {$net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]] || ![drives_nothing $driver]} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$iterm isOutputSignal] && [$input getSigType] eq "SIGNAL"} {
      touch $input
      lappend stack [$input getName]
    }
  }
  lappend removed [list [$driver getName] [$master getName]]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set dead [$iterm getNet]
      $iterm disconnect
      dict unset touched [$dead getName]
      odb::dbNet_destroy $dead
    }
  }
  odb::dbInst_destroy $driver
}
puts "function eco: [llength $new_flops] flops and [llength $new_cells] cells added, [llength $removed] cells removed"

# PLACEMENT
# Each new cell starts at the mean of the pins it joins, in rounds, so that cells inside a cone settle
# between their edges. Legalization then moves only new cells, into free sites.
set added [concat $new_flops $new_cells [lmap name [lsearch -all -inline [lmap inst [$block getInsts] {$inst getName}] ${eco_prefix}tie_*] {find_inst $name}]]
set position {}
foreach inst $added {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < $placement_rounds} {incr round} {
  set next {}
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} {
          continue
        }
        if {[dict exists $position [$peer getName]]} {
          set point [dict get $position [$peer getName]]
          if {$point eq {}} {
            continue
          }
        } else {
          set point [$peer getLocation]
        }
        lappend xs [lindex $point 0]
        lappend ys [lindex $point 1]
      }
      foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs]} {
      dict set next [$inst getName] [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach inst $added {
  set point [dict get $position [$inst getName]]
  if {$point eq {}} {
    fail "[$inst getName] joins no placed pin"
  }
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}
detailed_placement
set worst_move 0.0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set worst_move [expr {max($worst_move, (abs($x1 - $x0) + abs($y1 - $y0)) / double($units))}]
}
puts [format "function eco: %d new cells placed, legalization moved one by %.1f um at most" [llength $added] $worst_move]

# CLOCK
# A new flop takes the clock net of the nearest register that shares its clock in the patched
# synthesis, which is a leaf of the ungated clk_core tree.
proc distance {a b} {
  lassign [$a getLocation] x0 y0
  lassign [$b getLocation] x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

set neighbour {}
foreach flop [dict get $patch flops] {
  set inst [find_inst [dict get $flop name]]
  set best {}
  foreach name [dict get $flop clock_peers] {
    set peer [find_inst $name]
    set gap [distance $inst $peer]
    if {$best eq {} || $gap < [lindex $best 1]} {
      set best [list $peer $gap]
    }
  }
  set peer [lindex $best 0]
  set clock [[$peer findITerm CLK] getNet]
  set driver NULL
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [string match ICG* [[$driver getMaster] getName]]} {
    fail "clock net [$clock getName] of [$peer getName] is not a buffered leaf of the ungated tree"
  }
  connect_pin [$inst findITerm CLK] $clock
  connect_pin [$inst findITerm SE] [[$peer findITerm SE] getNet]
  dict set neighbour [$inst getName] $peer
  puts [format "function eco: %s on clock net %s and scan enable %s of %s, %.1f um away" [$inst getName] \
    [$clock getName] [[[$peer findITerm SE] getNet] getName] [$peer getName] [expr {[lindex $best 1] / double($units)}]]
}

# SCAN
# The new flops of each unit join the nearest chain of clk_core between two flops of clk_core, in a
# nearest-neighbour order. An odd count gets an inverter after the last one, so that every flop
# downstream keeps its polarity.
set chains [dict get $start_chains chains]

set groups {}
foreach inst $new_flops {
  regexp {^([^.]+)\.} [$inst getName] -> unit
  dict lappend groups $unit $inst
}

set inserted {}
set inverters 0
dict for {unit members} $groups {
  set xs [lmap inst $members {lindex [$inst getLocation] 0}]
  set ys [lmap inst $members {lindex [$inst getLocation] 1}]
  set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set best {}
  foreach chain $chains {
    set flops [dict get $chain flops]
    set lockups [lmap lockup [dict get $chain lockups] {dict get $lockup after}]
    for {set position 0} {$position + 1 < [llength $flops]} {incr position} {
      set before [lindex $flops $position]
      set after [lindex $flops [expr {$position + 1}]]
      if {[dict get $before domain] ne "clk_core" || [dict get $after domain] ne "clk_core" || $position in $lockups} {
        continue
      }
      lassign [[find_inst [dict get $before instance]] getLocation] x y
      set gap [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap [dict get $chain chain] $position [dict get $before instance] [dict get $after instance]]
      }
    }
  }
  lassign $best gap chain position before_name after_name
  set before [find_inst $before_name]
  set after [find_inst $after_name]

  set order {}
  set current $before
  set left $members
  while {[llength $left]} {
    set next [lindex [lsort -real -index 1 [lmap inst $left {list $inst [distance $current $inst]}]] 0 0]
    lappend order $next
    set left [lsearch -all -inline -not -exact $left $next]
    set current $next
  }

  set net [[$after findITerm SI] getNet]
  foreach inst $order {
    connect_pin [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] % 2} {
    set inverter [odb::dbInst_create $block [$db findMaster $chain_inverter] ${eco_prefix}scan_inverter_$inverters]
    incr inverters
    lassign [[lindex $order end] getLocation] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    connect_pin [$inverter findITerm A] $net
    set net [odb::dbNet_create $block [$inverter getName]_y]
    connect_pin [$inverter findITerm Y] $net
    lappend added $inverter
  }
  connect_pin [$after findITerm SI] $net
  dict set inserted $unit [list $chain $position [lmap inst $order {plain_name [$inst getName]}]]
  puts [format "function eco: %d flops of %s into chain %d after position %d (%s), %.1f um from their centre" \
    [llength $order] $unit $chain $position $before_name [expr {$gap / double($units)}]]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# REPAIR
# Every start cell and net is held, so that repair can only size new cells and buffer new nets.
set held_insts {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]]} {
    lappend held_insts [sta::db_to_sta_inst $inst]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]]} {
    lappend held_nets [sta::db_to_sta_net $net]
  }
}
set_dont_touch $held_insts
set_dont_touch $held_nets
estimate_parasitics -placement
scene_summary "patched, on estimated wires"
set cells_before [llength [$block getInsts]]
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set repairs [expr {[llength [$block getInsts]] - $cells_before}]
scene_summary "repaired, on estimated wires"
unset_dont_touch $held_insts
unset_dont_touch $held_nets

set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "function eco: repair added $repairs cells"

# ROUTING
# Only the nets whose pins changed lose their wires.
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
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

# SCAN CHAINS OF THE STITCHED DATABASE
# Each chain is traced from its scan input through buffers, inverters and lockup latches to the next
# scan input pin, and must hold the start chains with the new flops where they were inserted.
set domains {}
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    dict set domains [dict get $flop instance] [dict get $flop domain]
  }
}
foreach inst $new_flops {
  dict set domains [plain_name [$inst getName]] clk_core
}

proc scan_step {net} {
  # Returns {kind object inversions lockups} of the one scan input or scan output that the net reaches.
  set found {}
  set queue [list [list $net 0 {}]]
  set seen {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions lockups
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term $inversions $lockups]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst $inversions $lockups]
      } elseif {[regexp {^(BUF|HB)} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions $lockups]
      } elseif {[regexp {^INV} $master] && $pin eq "A"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}] $lockups]
      } elseif {[regexp {^DLL} $master] && $pin eq "D"} {
        lappend queue [list [[$inst findITerm Q] getNet] $inversions [concat $lockups [list [$inst getName]]]]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "scan path from net [$net getName] reaches [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

set traced {}
set chain_count [llength $chains]
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set parity 0
  set flops {}
  set lockups {}
  while 1 {
    lassign [scan_step $net] kind object inversions latches
    set parity [expr {($parity + $inversions) % 2}]
    foreach latch $latches {
      lappend lockups [list $latch [expr {[llength $flops] - 1}]]
    }
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$index\]"} {
        fail "chain $index ends at [$object getName]"
      }
      break
    }
    lappend flops [list [plain_name [$object getName]] $parity]
    set net [[$object findITerm QN] getNet]
    set parity [expr {1 - $parity}]
    if {[llength $flops] > 2000} {
      fail "chain $index does not end"
    }
  }
  lappend traced [list $flops $lockups]
}

# The expected chains: the start order with each group of new flops after its insertion point.
set expected {}
foreach chain $chains {
  set names [lmap flop [dict get $chain flops] {dict get $flop instance}]
  dict for {unit entry} $inserted {
    lassign $entry number position members
    if {$number == [dict get $chain chain]} {
      set names [linsert $names [expr {$position + 1}] {*}$members]
    }
  }
  lappend expected $names
}
set records {}
foreach chain $chains trace $traced names $expected {
  lassign $trace flops lockups
  if {[lmap flop $flops {lindex $flop 0}] ne $names} {
    lappend faults "chain [dict get $chain chain] traced in another order than stitched"
  }
  set flop_records {}
  set position 0
  foreach flop $flops {
    lassign $flop name inverted
    lappend flop_records [format {{"position": %d, "instance": "%s", "domain": "%s", "inverted": %s}} \
      $position [string map {\\ {} \" \\\"} $name] [dict get $domains $name] [expr {$inverted ? "true" : "false"}]]
    incr position
  }
  set lockup_records {}
  foreach lockup $lockups {
    lassign $lockup latch after
    set from [dict get $domains [lindex $flops $after 0]]
    set to [dict get $domains [lindex $flops [expr {$after + 1}] 0]]
    lappend lockup_records [format {{"instance": "%s", "after": %d, "from": "%s", "to": "%s"}} $latch $after $from $to]
  }
  set number [dict get $chain chain]
  lappend records [format "    {\"chain\": %d, \"scan_in\": \"scan_in\[%d\]\", \"scan_out\": \"scan_out\[%d\]\", \"length\": %d,\n     \"lockups\": \[%s\],\n     \"flops\": \[\n      %s\n     \]}" \
    $number $number $number [llength $flops] [join $lockup_records ", "] [join $flop_records ",\n      "]]
}
set file [open $out/scan_chains.json w]
puts $file "{\"design\": \"$top\", \"chains\": \[\n[join $records ",\n"]\n\]}"
close $file

# Every flop downstream of an insertion keeps the polarity that it had in release 1.1.
foreach chain $chains trace $traced {
  set polarity {}
  foreach flop [lindex $trace 0] {
    dict set polarity [lindex $flop 0] [lindex $flop 1]
  }
  foreach flop [dict get $chain flops] {
    if {[dict get $polarity [dict get $flop instance]] != ([dict get $flop inverted] eq "true")} {
      lappend faults "[dict get $flop instance] changed polarity in chain [dict get $chain chain]"
    }
  }
}

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $out/$top.v

set added_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $start_masters $name]} {
    lappend added_cells $inst
  } elseif {[dict get $start_masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}
set file [open $out/changes.rpt w]
puts $file [format "%-48s %-24s %s" instance cell change]
foreach inst $added_cells {
  lassign [$inst getLocation] x y
  puts $file [format "%-48s %-24s added at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($units)}] [expr {$y / double($units)}]]
}
foreach entry $removed {
  puts $file [format "%-48s %-24s removed" {*}$entry]
}
foreach inst $resized {
  puts $file [format "%-48s %-24s resized from %s" [$inst getName] [[$inst getMaster] getName] [dict get $start_masters [$inst getName]]]
}
close $file
set file [open $out/removed.txt w]
puts $file [join [lmap entry $removed {lindex $entry 0}] "\n"]
close $file

if {[llength $resized]} {
  lappend faults "[llength $resized] start cells resized"
}
if {[llength $faults]} {
  fail [join $faults {; }]
}
puts "function eco: [llength $added_cells] cells added, [llength $removed] removed, $rerouted nets rerouted; placement, grid, wiring, antennas, routing and chains clean"
