source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/cts
file mkdir $out

read_corner_views $timing_corners
read_db $build_dir/spares/$top.odb
read_sdc -mode func $func_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $repair_dont_use

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow [lindex $timing_corners 0]
set spares_before [spare_state]

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
  expr {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

# The scan mux of a clock root, behind the buffer of its port.
proc root_mux {port} {
  global block
  set inst [[lindex [loads_of [[$block findBTerm $port] getNet]] 0] getInst]
  while {[is_buffer $inst]} {
    set inst [[lindex [loads_of [output_of $inst]] 0] getInst]
  }
  return $inst
}

proc place_near {inst x y} {
  $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A new clock buffer NAME_buf driving a new net NAME. Sign-off's parasitics reader takes a net and an
# instance of one name for the same object, so the two never share one.
proc add_buffer {name master input x y} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buf]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  place_near $inst $x $y
  return $net
}

proc nearest_tap {x} {
  global trunk_taps
  set best ""
  foreach {tap tap_x} $trunk_taps {
    if {$best eq "" || abs($x - $tap_x) < $distance} {
      set best $tap
      set distance [expr {abs($x - $tap_x)}]
    }
  }
  return $best
}

# Register clock pins below a net, through buffers, inverters and clock gates. SRAMs are left out.
proc registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      if {[is_buffer $inst] || [is_gate $inst]} {
        lappend nets [output_of $inst]
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# Mean of the early and late arrival of the rising clock edge, at one corner.
proc arrival {iterm corner} {
  set pin [sta::db_to_sta_pin $iterm]
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  foreach line [split $text \n] {
    if {[regexp {^\(\S+ \^\) r (\S+):(\S+)} $line -> early late] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  return ""
}

proc mean_arrival {iterms corner} {
  set sum 0.0
  set count 0
  foreach iterm $iterms {
    set value [arrival $iterm $corner]
    if {$value ne ""} {
      set sum [expr {$sum + $value}]
      incr count
    }
  }
  if {!$count} {
    error "cts: no clock arrival at [[[lindex $iterms 0] getInst] getName]"
  }
  return [expr {$sum / $count}]
}

# PORT BUFFERS
# Sign-off wants a buffer at every port. buffer_ports leaves out the clock inputs and the ports that
# are constant in this mode, so those get theirs one by one, the clocks ahead of their root muxes.
buffer_ports -inputs -outputs
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getSigType] ne "SIGNAL" || $net eq "NULL"} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] == ([$term getIoType] ne "INPUT")} {
      lappend cells [$iterm getInst]
    }
  }
  if {[llength $cells] == 1 && [string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] {}} [$term getName]]_port
  insert_buffer -buffer_cell [expr {[string match clk_* [$term getName]] ? $tap_buffer : $pad_buffer}] \
    -net [$net getName] -buffer_name $name -net_name $name
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well before their registers.
# Their pins are taken off here and hung on the register tree of their region once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend srams [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# GATES
set gates {}
foreach inst [$block getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 15} {
  error "cts: [llength $gates] clock gates found, 15 expected"
}

# TRUNKS
# Each clock drops from its root mux to the middle band and runs west and east on wide M6 and M7.
# A branch leaves the trunk at a tap: a regional gate directly, or a tap buffer for the ungated
# registers near it. Branches are balanced below by padding their inputs.
# A gate goes to the tap nearest the middle of the span of its registers, where its own tree is
# shortest. The placed regions straddle the trunk (the windows of every lane sit beside the control
# logic in the middle), so the mouth of a lane channel is no better place for its gate.
set branches [dict create]
set trunk_nets {}
set tree_roots {}
set root_muxes {}
foreach clock {clk_core clk_link} {
  set root [root_mux $clock]
  lappend root_muxes $root
  set root_net [output_of $root]
  set root_x [lindex [centre $root] 0]
  set loads [loads_of $root_net]
  foreach iterm $loads {
    $iterm disconnect
  }

  set drop [add_buffer ${clock}_trunk_root $trunk_buffer $root_net $root_x $trunk_drop_y]
  set side(W) [add_buffer ${clock}_trunk_west $trunk_buffer $drop [expr {$root_x - 3.0}] $trunk_y]
  set side(E) [add_buffer ${clock}_trunk_east $trunk_buffer $drop [expr {$root_x + 3.0}] $trunk_y]
  lappend trunk_nets $drop $side(W) $side(E)

  set tap_loads [dict create]
  set gate_count [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set xs {}
      foreach load [loads_of [output_of $inst]] {
        lappend xs [lindex [centre [$load getInst]] 0]
      }
      set tap [nearest_tap [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]]
      set tap_x [dict get $trunk_taps $tap]
      set count [expr {[dict exists $gate_count $tap] ? [dict get $gate_count $tap] : 0}]
      dict set gate_count $tap [expr {$count + 1}]
      place_near $inst [expr {$tap_x + 1.5 * $count}] [expr {$trunk_y + 1.08}]
      $iterm connect $side([expr {$tap_x < $root_x ? "W" : "E"}])
      regsub {^u_gate_(\w+)\\?\[?([0-9]*)\\?\]?\..*$} [$inst getName] {\1\2} region
      dict set branches ${clock}_gate_$region [list $clock $iterm $tap]
      lappend tree_roots [output_of $inst]
    } else {
      dict lappend tap_loads [nearest_tap [lindex [centre $inst] 0]] $iterm
    }
  }

  dict for {tap members} $tap_loads {
    set tap_x [dict get $trunk_taps $tap]
    set net [add_buffer ${clock}_tap_$tap $tap_buffer $side([expr {$tap_x < $root_x ? "W" : "E"}]) $tap_x [expr {$trunk_y - 2.16}]]
    foreach iterm $members {
      $iterm connect $net
    }
    dict set branches ${clock}_tap_$tap [list $clock [[$block findInst ${clock}_tap_${tap}_buf] findITerm A] $tap]
    lappend tree_roots $net
  }
}

# clk_ring is asynchronous to the others and gets no trunk. Its tree is balanced with them all the
# same, because in mode shift every register is on clk_scan and the chains cross between the trees.
set root [root_mux clk_ring]
lappend root_muxes $root
set root_net [output_of $root]
set loads [loads_of $root_net]
foreach iterm $loads {
  $iterm disconnect
}
lassign [centre $root] x y
set ring_net [add_buffer clk_ring_root $tap_buffer $root_net $x [expr {$y - 2.16}]]
foreach iterm $loads {
  $iterm connect $ring_net
}
dict set branches clk_ring_root [list clk_ring [[$block findInst clk_ring_root_buf] findITerm A] C]
lappend tree_roots $ring_net

# The root muxes take the SLVT cell of their kind, like the buffers of the tree.
foreach root $root_muxes {
  $root swapMaster [$db findMaster [regsub {_L$} [[$root getMaster] getName] _SL]]
}

global_connect
detailed_placement

# TRUNK ROUTING
create_ndr -name clock_trunk -width [list M6:M7 $trunk_width] -spacing [list M6:M7 $trunk_spacing]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set_net_routing -layers $trunk_layers [$net getName]
}

# BRANCH TREES
# Every gated net is listed, since a net behind a gate gets a tree only if it is named. With a skew
# limit of 0 the later repair keeps the tree as built and balanced here.
clock_tree_synthesis -clk_nets [lmap net $tree_roots {$net getName}] -buf_list $tree_buffers -max_skew 0
estimate_parasitics -placement

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a strong buffer of its own at its clock pin, since the pin takes 25 fF. The buffer
# is fed from the net above the leaf buffer of its region nearest to the pin. The rows at the pins of
# the north SRAMs are full, so their buffers can land far away, and a buffer whose SRAM then clocks
# later than the registers of its region is fed from one level further up, but never from the gate
# itself, whose weak output would then drive the long wire for the whole region. This is done ahead of
# the balance, which then sees the extra load.
set sram_feeds [dict create]
foreach entry $srams {
  lassign $entry inst gated_net
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set best NULL
  set nets [list $gated_net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [loads_of $net] {
      set load [$iterm getInst]
      if {![is_buffer $load]} {
        continue
      }
      set below [output_of $load]
      lappend nets $below
      if {[llength [registers_below $below]] != [llength [loads_of $below]]} {
        continue
      }
      lassign [centre $load] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $load
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf buffer below [$gated_net getName] for [$inst getName]"
  }

  set levels {}
  set net [[$best findITerm A] getNet]
  while {1} {
    lappend levels $net
    if {$net eq $gated_net} {
      break
    }
    set net [[[driver_of $net] findITerm A] getNet]
  }
  set name clk_core_sram_[string map {\\ {} . _ [ _ ] _} [$inst getName]]
  set offset [expr {$pin_x > [lindex [centre $inst] 0] ? 1.5 : -1.5}]
  set core [$block getCoreArea]
  set y [expr {min(max($pin_y, [$core yMin] / double($dbu)), [$core yMax] / double($dbu) - 0.54)}]
  $pin connect [add_buffer $name $sram_clock_buffer [lindex $levels 0] [expr {$pin_x + $offset}] $y]
  dict set sram_feeds $name [list $pin $levels 0 [registers_below $gated_net]]
}
global_connect
detailed_placement
estimate_parasitics -placement

for {set pass 1} {$pass <= 3} {incr pass} {
  set moved 0
  dict for {name feed} $sram_feeds {
    lassign $feed pin levels level registers
    set late [expr {[arrival $pin $slow] - [mean_arrival $registers $slow]}]
    if {$late > $balance_tolerance && $level < [llength $levels] - 2} {
      incr level
      set input [[$block findInst ${name}_buf] findITerm A]
      $input disconnect
      $input connect [lindex $levels $level]
      dict set sram_feeds $name [list $pin $levels $level $registers]
      incr moved
    }
  }
  if {!$moved} {
    break
  }
  estimate_parasitics -placement
}
dict for {name feed} $sram_feeds {
  lassign $feed pin levels level registers
  puts [format "cts: %s fed %d levels above its leaf, %.1f ps after its registers" $name $level \
    [expr {[arrival $pin $slow] - [mean_arrival $registers $slow]}]]
}

# BALANCE
# Every branch is brought to the mean arrival of the latest unpadded branch at SS. An early branch
# gets a chain of small buffers in front of its input, and a branch that was pushed past the target
# gives one back.
set branch_registers [dict create]
dict for {name branch} $branches {
  lassign $branch clock iterm tap
  dict set branch_registers $name [registers_below [output_of [$iterm getInst]]]
}

set pads [dict create]
set step [dict create]
for {set pass 1} {$pass <= 8} {incr pass} {
  set means [dict create]
  set unpadded {}
  dict for {name registers} $branch_registers {
    dict set means $name [mean_arrival $registers $slow]
    if {![dict exists $pads $name] || ![llength [dict get $pads $name]]} {
      lappend unpadded [dict get $means $name]
    }
  }
  set target [tcl::mathfunc::max {*}$unpadded]
  set changed [dict create]
  dict for {name mean} $means {
    lassign [dict get $branches $name] clock iterm tap
    set chain [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]
    set per_buffer [expr {[dict exists $step $name] ? [dict get $step $name] : 20.0}]
    set slack [expr {max($balance_tolerance, $per_buffer / 2.0)}]
    if {$target - $mean > $slack} {
      set count [expr {max(1, round(($target - $mean) / $per_buffer))}]
      for {set i 0} {$i < $count} {incr i} {
        lappend chain [get_full_name [insert_buffer -buffer_cell $pad_buffer -load_pins [list [sta::db_to_sta_pin $iterm]] \
          -location [centre [$iterm getInst]] -buffer_name ${name}_pad -net_name ${name}_pad]]
      }
      dict set changed $name [list $mean $count]
    } elseif {$mean - $target > $slack && [llength $chain]} {
      remove_buffers [list [lindex $chain end]]
      set chain [lrange $chain 0 end-1]
      dict set changed $name [list $mean -1]
    }
    dict set pads $name $chain
  }
  puts [format "cts: balance pass %d, target %.1f ps, %d branches changed" $pass $target [dict size $changed]]
  if {![dict size $changed]} {
    break
  }
  estimate_parasitics -placement
  dict for {name change} $changed {
    lassign $change before count
    set gained [expr {[mean_arrival [dict get $branch_registers $name] $slow] - $before}]
    if {$count > 0 && $gained > 1.0} {
      dict set step $name [expr {$gained / $count}]
    }
  }
}

# TRIM
# The balance above leaves a branch up to half a pad off the target, and routing keeps that order: in
# run r18 the gate of lane 8 took a third pad and ended 9.1 ps over the target here, its registers were
# the latest of the routed block, 14 ps after lane 1's, and the timing models' scan input budgets read
# 21.0 ps below flat timing. Each padded branch off the target by more than trim_tolerance has its last
# pad tried in every variant of pad_variants, and keeps the one whose arrival lies nearest the target;
# a branch still off then does the same with the pad before it.
set means [dict create]
dict for {name registers} $branch_registers {
  dict set means $name [mean_arrival $registers $slow]
}
for {set round 1} {$round <= 2} {incr round} {
  set trimmed [dict create]
  dict for {name chain} $pads {
    if {[llength $chain] >= $round && abs([dict get $means $name] - $target) > $trim_tolerance} {
      dict set trimmed $name [sta::sta_to_db_inst [get_cells [lindex $chain end-[expr {$round - 1}]]]]
    }
  }
  if {![dict size $trimmed]} {
    break
  }
  set best [dict create]
  dict for {name pad} $trimmed {
    dict set best $name [list [[$pad getMaster] getName] [expr {[dict get $means $name] - $target}]]
  }
  foreach variant $pad_variants {
    set master [$db findMaster $variant]
    if {$master eq "NULL"} {
      error "cts: pad variant $variant is not in the library"
    }
    dict for {name pad} $trimmed {
      $pad swapMaster $master
    }
    estimate_parasitics -placement
    dict for {name pad} $trimmed {
      set off [expr {[mean_arrival [dict get $branch_registers $name] $slow] - $target}]
      if {abs($off) < abs([lindex [dict get $best $name] 1])} {
        dict set best $name [list $variant $off]
      }
    }
  }
  dict for {name pad} $trimmed {
    $pad swapMaster [$db findMaster [lindex [dict get $best $name] 0]]
  }
  estimate_parasitics -placement
  dict for {name pad} $trimmed {
    set before [expr {[dict get $means $name] - $target}]
    dict set means $name [mean_arrival [dict get $branch_registers $name] $slow]
    puts [format "cts: trim round %d, %s pad %s %s, %+.1f ps from the target, %+.1f before" $round $name \
      [$pad getName] [[$pad getMaster] getName] [expr {[dict get $means $name] - $target}] $before]
  }
}

global_connect
detailed_placement

# Root muxes, trunk, tap, pad and SRAM clock buffers stay as built through timing repair.
foreach inst [concat $root_muxes [$block getInsts]] {
  if {$inst in $root_muxes || [regexp {^clk_(core|link|ring)_} [$inst getName]]} {
    set_dont_touch [string map {\\ {}} [$inst getName]]
  }
}

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_test_modes $timing_corners
puts "cts: [protect_spares] spare nets closed to repair"
# The stage's own reports time the gate enables with the same budget, the final stage without it.
puts "cts: [budget_enables] gate enables timed $enable_budget ps early"

# The scan controls are constant in both modes, so their nets are estimated as ideal wires and escape
# repair, while sign-off holds them to the slew limit. They are released for the repair of the limits.
unset_case_analysis [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_mode scan_en}]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_spares cts $spares_before

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# REPORTS
estimate_parasitics -placement
set report $out/cts.rpt
set file [open $report w]
puts $file "Clock tree of $top on the placed design, with estimated wires, at [join $timing_corners { and }]."
puts $file "Branch arrivals are the mean of early and late rising arrivals at the registers, in ps.\n"
puts $file [format "%-28s %-6s %8s %8s %8s %8s %5s" branch tap "[lindex $timing_corners 0]" min max [lindex $timing_corners end] pads]
dict for {name registers} $branch_registers {
  set values [lmap iterm $registers {arrival $iterm $slow}]
  puts $file [format "%-28s %-6s %8.1f %8.1f %8.1f %8.1f %5d" $name [lindex [dict get $branches $name] 2] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [mean_arrival $registers [lindex $timing_corners end]] [llength [dict get $pads $name]]]
}

# Registers on port paths are held by sign-off to the mean arrival of their clock at every corner.
proc is_register {inst} {
  expr {![is_buffer $inst] && [$inst findITerm CLK] ne "NULL"}
}

proc port_registers {ports} {
  global block
  set found [dict create]
  foreach port $ports {
    set term [$block findBTerm $port]
    set nets [list [list [$term getNet] 0]]
    while {[llength $nets]} {
      set nets [lassign $nets entry]
      lassign $entry net depth
      if {[$term getIoType] eq "INPUT"} {
        set next [lmap iterm [loads_of $net] {$iterm getInst}]
      } else {
        set next {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend next [$iterm getInst]
          }
        }
      }
      foreach inst $next {
        if {[is_register $inst]} {
          dict set found [$inst getName] [$inst findITerm CLK]
        } elseif {$depth < 8 && ![[$inst getMaster] isBlock]} {
          if {[$term getIoType] eq "INPUT"} {
            lappend nets [list [output_of $inst] [expr {$depth + 1}]]
          } else {
            foreach iterm [$inst getITerms] {
              if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [list [$iterm getNet] [expr {$depth + 1}]]
              }
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

set port_names {}
foreach term [$block getBTerms] {
  if {[regexp {^(lane_data|lane_mark|link_data)} [$term getName]]} {
    lappend port_names [$term getName]
  }
}
set at_ports [port_registers $port_names]

puts $file ""
puts $file [format "%-10s %-6s %10s %8s %8s %8s %10s %6s" clock corner registers mean min max "port off" bar]
foreach clock {clk_core clk_link clk_ring} {
  set registers {}
  foreach name [dict keys $branches] {
    if {[string match ${clock}_* $name]} {
      lappend registers {*}[dict get $branch_registers $name]
    }
  }
  set bar [expr {max(0.05 * [get_property [get_clocks $clock] period], 30.0)}]
  foreach corner $timing_corners {
    set values [dict create]
    foreach iterm $registers {
      dict set values $iterm [arrival $iterm $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $values]] / [dict size $values]}]
    set off 0.0
    foreach iterm $at_ports {
      if {[dict exists $values $iterm]} {
        set off [expr {max($off, abs([dict get $values $iterm] - $mean))}]
      }
    }
    puts $file [format "%-10s %-6s %10d %8.1f %8.1f %8.1f %10.1f %6.1f" $clock $corner [dict size $values] $mean \
      [tcl::mathfunc::min {*}[dict values $values]] [tcl::mathfunc::max {*}[dict values $values]] $off $bar]
  }
}

puts $file ""
puts $file [format "%-24s %-6s %10s %12s %12s" gate tap "clock pin" "enable setup" "enable hold"]
dict for {name branch} $branches {
  lassign $branch clock iterm tap
  set inst [$iterm getInst]
  if {![is_gate $inst]} {
    continue
  }
  set enable [sta::db_to_sta_pin [$inst findITerm ENA]]
  puts $file [format "%-24s %-6s %10.1f %12.1f %12.1f" [string map {\\ {}} [$inst getName]] $tap [arrival $iterm $slow] \
    [get_property $enable slack_max] [get_property $enable slack_min]]
}
close $file
tee -file $report -append {report_clock_latency}

set report $out/timing.rpt
set file [open $report w]
puts $file "Design after the clock tree and timing repair, propagated clocks, estimated wires, modes func, shift and capture at [join $timing_corners {, }].\n"
close $file
foreach scene [sta::scenes] {
  set name [$scene name]
  tee -file $report -append "report_check_types -scenes $name -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators"
  tee -file $report -append "report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1"
  tee -file $report -append "report_checks -scenes $name -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1"
}
tee -file $report -append {report_design_area}

set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
foreach scene [sta::scenes] {
  puts [format "cts: %s WNS %.1f ps, TNS %.1f ps, hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}
puts [format "cts: %d cells, %.1f%% SLVT (limit %.0f%%)" $cells $slvt_pct $slvt_limit_pct]
if {$slvt_pct > $slvt_limit_pct} {
  error "cts: SLVT share [format %.1f $slvt_pct]% is over $slvt_limit_pct%"
}
