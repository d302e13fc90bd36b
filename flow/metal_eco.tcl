source [file join [file dirname [info script]] metal_settings.tcl]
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
  error "metal eco: $message"
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# The database keeps the brackets of instance names escaped, as the netlists of the flow name them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [plain_name $name]]
  }
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

# Registers carry the suffix that synthesis gave them.
proc find_register {name} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    set plain [plain_name [$inst getName]]
    if {[string first "$name\$" $plain] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc gap {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc scene_summary {label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s %.1f/%.1f" [$scene name] [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "metal eco: $label, setup/hold ps: [join $text {, }]"
}

# START, ON SIGN-OFF PARASITICS
read_spef $start_dir/$top.spef
scene_summary "release 1.3"
write_summary $out/timing_start.txt

# Every cell, fill included, with its master, place, orientation and status.
proc cell_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [cell_record]

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap term [$net getBTerms] {$term getName}]
  return [lsort $pins]
}
set start_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# SPARE LIST
set file [open $spare_list r]
set spare_rows {}
set spare_header {}
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set fields [split $line ,]
  if {$spare_header eq {}} {
    set spare_header $fields
    continue
  }
  if {[llength $fields] != [llength $spare_header]} {
    fail "unread line in $spare_list: $line"
  }
  lappend spare_rows $fields
}
close $file
if {$spare_header ne {instance master group x y ungated_leaf gated_leaves}} {
  fail "spare list $spare_list has the columns $spare_header"
}

set group_cells {}
set group_leaf {}
foreach row $spare_rows {
  lassign $row name master group x y ungated gated
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master} {
    fail "spare $name is [[$inst getMaster] getName] in the database and $master in the spare list"
  }
  dict lappend group_cells $group $inst
  if {$ungated ne ""} {
    dict set group_leaf $group [lindex [split $ungated :] 0]
  }
}
set group_centres {}
dict for {group members} $group_cells {
  set xs [lmap inst $members {lindex [centre $inst] 0}]
  set ys [lmap inst $members {lindex [centre $inst] 1}]
  dict set group_centres $group [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
puts "metal eco: [llength $spare_rows] spare cells in [dict size $group_cells] groups in the spare list"

# SIGNALS OF THE START DATABASE
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set signals {}
dict for {signal query} $metal_signals {
  lassign $query kind name
  switch $kind {
    qn {
      set net [[[find_register $name] findITerm QN] getNet]
    }
    d {
      set net [[[find_register $name] findITerm D] getNet]
    }
    inv {
      set qn [[[find_register $name] findITerm QN] getNet]
      set net NULL
      foreach iterm [$qn getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match INVx* [[$inst getMaster] getName]]} {
          set candidate [[$inst findITerm Y] getNet]
          if {$net eq "NULL" || [load_count $candidate] < [load_count $net]} {
            set net $candidate
          }
        }
      }
      if {$net eq "NULL"} {
        fail "no inverter on the QN net of $name"
      }
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        fail "no net $name"
      }
      lassign [dict get $metal_net_drivers $name] pattern meaning
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match $pattern [[$driver getMaster] getName]]} {
        fail "net $name ($meaning) is not driven by $pattern"
      }
    }
    default {
      fail "unknown signal query $kind"
    }
  }
  if {$net eq "NULL"} {
    fail "signal $signal ($query) is on no net"
  }
  dict set signals $signal $net
  dict set signal_start_loads $signal [load_count $net]
}

# START CHAINS
source $start_chains_file
set chains [dict get $start_chains chains]

# CHANGE
global_route -start_incremental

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

# Each cluster takes the free group nearest its anchor, and each cell the first free spare of its kind.
set used_groups {}
set used {}
set map_rows {}
set new_flops {}
set cluster_cells {}
dict for {cluster entry} $metal_clusters {
  set anchor [find_register [dict get $entry anchor]]
  set anchor_place [centre $anchor]
  set best {}
  dict for {group place} $group_centres {
    if {$group in $used_groups} {
      continue
    }
    set distance [gap $anchor_place $place]
    if {$best eq {} || $distance < [lindex $best 1]} {
      set best [list $group $distance]
    }
  }
  lassign $best group distance
  lappend used_groups $group
  puts [format "metal eco: cluster %s takes group %s, %.1f um from %s" $cluster $group $distance [plain_name [$anchor getName]]]

  set taken {}
  foreach cell [dict get $entry cells] {
    lassign $cell kind function pins output
    set spare NULL
    foreach inst [dict get $group_cells $group] {
      if {[regexp "^spare_${group}_${kind}_\\d+\$" [$inst getName]] && [$inst getName] ni $taken} {
        set spare $inst
        break
      }
    }
    if {$spare eq "NULL"} {
      fail "group $group has no free $kind for $function"
    }
    lappend taken [$spare getName]
    dict set used [$spare getName] [list $cluster $function]
    if {[dict exists $signals $output]} {
      fail "signal $output is made twice"
    }
    set net [odb::dbNet_create $block $eco_prefix$output]
    connect_pin [output_iterm $spare] $net
    dict set signals $output $net
    lappend cluster_cells [list $spare $pins $group]
    if {$kind eq "sdfh"} {
      lappend new_flops [list $spare $group $function]
    }
    set place [centre $spare]
    lappend map_rows [format "%s,%s,%s,%s,%.3f,%.3f,%s" [$spare getName] [[$spare getMaster] getName] $group $cluster \
      {*}$place $function]
  }
}

foreach entry $cluster_cells {
  lassign $entry spare pins group
  dict for {pin signal} $pins {
    if {![dict exists $signals $signal]} {
      fail "[$spare getName]/$pin reads signal $signal, which nothing makes"
    }
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "[$spare getName] has no pin $pin"
    }
    connect_pin $iterm [dict get $signals $signal]
  }
}

# Data pins that move to the new terms.
dict for {register signal} $metal_data_pins {
  connect_pin [[find_register $register] findITerm D] [dict get $signals $signal]
}

# CLOCK, SCAN ENABLE AND CHAIN
# A used flop takes the nearest leaf of the ungated clk_core tree that the spare list names, and joins
# the chain hop between two clk_core flops that makes the shortest detour. Its inverter drives the next
# scan input, so that every flop downstream keeps its polarity.
set inserted {}
set hop_taken {}
foreach entry $new_flops {
  lassign $entry flop group function
  set leaf [$block findNet [dict get $group_leaf $group]]
  if {$leaf eq "NULL"} {
    fail "no clock net [dict get $group_leaf $group] for [$flop getName]"
  }
  connect_pin [$flop findITerm CLK] $leaf

  set place [centre $flop]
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
      set key "[dict get $chain chain]:$position"
      if {$key in $hop_taken} {
        continue
      }
      set before_place [centre [find_inst [dict get $before instance]]]
      set after_place [centre [find_inst [dict get $after instance]]]
      set detour [expr {[gap $before_place $place] + [gap $place $after_place] - [gap $before_place $after_place]}]
      if {$best eq {} || $detour < [lindex $best 0]} {
        set best [list $detour [dict get $chain chain] $position [dict get $before instance] [dict get $after instance]]
      }
    }
  }
  lassign $best detour chain position before_name after_name
  lappend hop_taken "$chain:$position"
  set after [find_inst $after_name]
  connect_pin [$flop findITerm SE] [[$after findITerm SE] getNet]
  connect_pin [$flop findITerm SI] [[$after findITerm SI] getNet]

  set inverter NULL
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $used [$inst getName]] && [string match INVx* [[$inst getMaster] getName]]} {
      set inverter $inst
    }
  }
  if {$inverter eq "NULL"} {
    fail "[$flop getName] has no inverter for the chain"
  }
  connect_pin [$after findITerm SI] [[$inverter findITerm Y] getNet]
  dict set inserted [plain_name [$flop getName]] [list $chain $position]
  puts [format "metal eco: %s (%s) on clock %s, into chain %d after position %d (%s), detour %.1f um" [$flop getName] \
    $function [$leaf getName] $chain $position $before_name $detour]
}

# Every input of a used spare leaves its tie net, and every output drives a load.
foreach name [dict keys $used] {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "$name/[[$iterm getMTerm] getName] is on no net"
    }
    if {[string match spare_*_tie_lo [$net getName]]} {
      fail "$name/[[$iterm getMTerm] getName] is still on its tie net"
    }
    if {[$iterm isOutputSignal] && [load_count $net] == 0} {
      fail "$name drives no load"
    }
  }
}

# Fanout of every tapped signal.
set fanout_lines {}
dict for {signal net} $signals {
  set loads [load_count $net]
  set before [expr {[dict exists $signal_start_loads $signal] ? [dict get $signal_start_loads $signal] : "new"}]
  lappend fanout_lines [format "%-24s %-28s %6s %6d" $signal [$net getName] $before $loads]
  if {$loads > $metal_fanout_limit} {
    fail "net [$net getName] ($signal) has $loads loads, over $metal_fanout_limit"
  }
}
set file [open $out/fanout.rpt w]
puts $file [format "%-24s %-28s %6s %6s" signal net start eco]
puts $file [join $fanout_lines \n]
close $file

# ROUTING
# Only the nets whose pins changed lose their wires. Cells and fill stay as they are.
set rerouted 0
set start_lengths {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    dict set start_lengths $name [um [[$net getWire] getLength]]
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "metal eco: [dict size $touched] nets changed, $rerouted of them lost their wires"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
finish_route

# CHECKS
set faults {}

set end_cells [cell_record]
set changed_cells {}
dict for {name entry} $start_cells {
  if {![dict exists $end_cells $name]} {
    lappend changed_cells "$name removed"
  } elseif {[dict get $end_cells $name] ne $entry} {
    lappend changed_cells "$name is [dict get $end_cells $name], was $entry"
  }
}
dict for {name entry} $end_cells {
  if {![dict exists $start_cells $name]} {
    lappend changed_cells "$name added"
  }
}
if {[llength $changed_cells]} {
  fail "[llength $changed_cells] cells changed, first: [lindex $changed_cells 0]"
}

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

# Unused spares still tie every input low and leave every output open.
foreach row $spare_rows {
  set name [lindex $row 0]
  if {[dict exists $used $name] || [string match *_tie $name]} {
    continue
  }
  set inst [find_inst $name]
  regexp {^spare_(\d+)_} $name -> group
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        lappend faults "unused $name/[[$iterm getMTerm] getName] is on a net"
      }
    } elseif {$net eq "NULL" || [$net getName] ne "spare_${group}_tie_lo"} {
      lappend faults "unused $name/[[$iterm getMTerm] getName] is not on spare_${group}_tie_lo"
    }
  }
}

# Nets of the start that changed their pins.
set changed_nets {}
dict for {name pins} $start_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    lappend changed_nets "$name removed"
  } elseif {[net_pins $net] ne $pins} {
    lappend changed_nets $name
  }
}
set tie_loads {}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    lappend tie_loads [list [$net getName] [load_count $net]]
  }
}
set tie_loads [lsort -integer -decreasing -index 1 $tie_loads]
puts "metal eco: [llength $changed_nets] start nets changed their pins; largest tie fanout [lindex $tie_loads 0 1] ([lindex $tie_loads 0 0]), smallest [lindex $tie_loads end 1] ([lindex $tie_loads end 0])"

# SCAN CHAINS OF THE CHANGED DATABASE
# Each chain is traced from its scan input through buffers, inverters and lockup latches to the next
# scan input pin, and must hold the start chains with each used flop after its hop.
set domains {}
foreach chain $chains {
  foreach flop [dict get $chain flops] {
    dict set domains [dict get $flop instance] [dict get $flop domain]
  }
}
foreach entry $new_flops {
  dict set domains [plain_name [[lindex $entry 0] getName]] clk_core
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
foreach chain $chains {
  set index [dict get $chain chain]
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set parity 0
  set flops {}
  set lockups {}
  while 1 {
    lassign [scan_step $net] kind object inversions latches
    set parity [expr {($parity + $inversions) % 2}]
    foreach latch $latches {
      lappend lockups [list [plain_name $latch] [expr {[llength $flops] - 1}]]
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

set records {}
foreach chain $chains trace $traced {
  lassign $trace flops lockups
  set names [lmap flop [dict get $chain flops] {dict get $flop instance}]
  dict for {name entry} $inserted {
    lassign $entry number position
    if {$number == [dict get $chain chain]} {
      set names [linsert $names [expr {[lsearch -exact $names [dict get [lindex [dict get $chain flops] $position] instance]] + 1}] $name]
    }
  }
  if {[lmap flop $flops {lindex $flop 0}] ne $names} {
    lappend faults "chain [dict get $chain chain] traced in another order than stitched"
  }
  set polarity {}
  foreach flop $flops {
    dict set polarity [lindex $flop 0] [lindex $flop 1]
  }
  foreach flop [dict get $chain flops] {
    if {[dict get $polarity [dict get $flop instance]] != [string is true [dict get $flop inverted]]} {
      lappend faults "[dict get $flop instance] changed polarity in chain [dict get $chain chain]"
    }
  }
  set flop_records {}
  set position 0
  foreach flop $flops {
    lassign $flop name inverted
    lappend flop_records [format {{"position": %d, "instance": "%s", "domain": "%s", "inverted": %s}} \
      $position [string map {\" \\\"} $name] [dict get $domains $name] [expr {$inverted ? "true" : "false"}]]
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

# SPARE LIST AND MAP
set file [open $out/spares.csv w]
puts $file "# Generated by make metal-eco from the release 1.4 database. Places in um; leaves of clk_core as net:driver:um."
puts $file "instance,master,group,x,y,ungated_leaf,gated_leaves,used"
foreach row $spare_rows {
  puts $file [join [concat $row [expr {[dict exists $used [lindex $row 0]] ? "yes" : "no"}]] ,]
}
close $file

set file [open $out/spare_map.csv w]
puts $file "# Generated by make metal-eco: the RTL register or gate that each used spare cell builds. Places in um."
puts $file "instance,master,group,cluster,x,y,function"
puts $file [join $map_rows \n]
close $file

set file [open $out/changes.rpt w]
puts $file "Used spare cells: [dict size $used] in groups [join $used_groups {, }]; nets changed: [dict size $touched], of them rerouted from scratch: $rerouted."
puts $file "Start nets whose pins changed: [llength $changed_nets]"
foreach name [lsort $changed_nets] {
  puts $file "  $name"
}
puts $file "Tie nets by load count (largest first):"
foreach entry [lrange $tie_loads 0 5] {
  puts $file [format "  %-20s %d" {*}$entry]
}
foreach entry [lrange $tie_loads end-3 end] {
  puts $file [format "  %-20s %d" {*}$entry]
}
close $file

# Routed length of every changed net, before and after.
set file [open $out/wires.rpt w]
puts $file [format "%-32s %8s %8s" net start eco]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  set before [expr {[dict exists $start_lengths $name] ? [format %.1f [dict get $start_lengths $name]] : "new"}]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    lappend faults "changed net $name has no wire"
    continue
  }
  puts $file [format "%-32s %8s %8.1f" $name $before [um [[$net getWire] getLength]]]
}
close $file

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $out/$top.v

if {[llength $faults]} {
  fail [join [lrange $faults 0 19] {; }]
}
puts "metal eco: [dict size $used] spare cells used, no cell added, removed, moved or resized and fill unchanged; wiring, antennas, routing and chains clean"
