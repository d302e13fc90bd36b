source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set insertion_limit 350.0
set skew_limit 80.0
set judged_clocks {clk_core clk_link}

# REPORT
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
set out $build_dir/reports
file mkdir $out
set report_file $out/clock_$stage.rpt
set lines {}
set failures {}

proc say {text} {
  global lines
  puts $text
  lappend lines $text
}

proc finish {} {
  global lines failures report_file
  set file [open $report_file w]
  puts $file [join $lines \n]
  close $file
  if {[llength $failures]} {
    puts "clock-report: FAIL [join $failures {, }]"
    exit 1
  }
  puts "clock-report: PASS, report in $report_file"
  exit 0
}

proc refuse {text} {
  global failures
  lappend failures $text
  say "FAIL $text"
  finish
}

if {$stage ni {place cts route final capture_eco function_eco spare_eco metal_eco}} {
  refuse "REPORT_STAGE is '$stage', not one of place, cts, route, final, capture_eco, function_eco, spare_eco or metal_eco"
}
set database $build_dir/$stage/$top.odb
if {![file exists $database]} {
  refuse "no database $database"
}

# DATABASE AND PARASITICS
read_views slow
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# The derates are a margin of the timing checks and no delay of the tree, so they are removed before
# the latencies are read.
unset_timing_derate

# A stage that saved its own extraction is timed with it. A routed database without one is extracted
# here, and an unrouted one is estimated from the placement.
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr wired
  }
}
set stage_spef $build_dir/$stage/$top.spef
if {[file exists $stage_spef]} {
  read_spef $stage_spef
  set parasitics "read from [file tail $stage_spef]"
} elseif {$stage in {route final capture_eco function_eco spare_eco metal_eco}} {
  if {!$wired} {
    refuse "the $stage database holds no routed signal net"
  }
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out/clock_$stage.spef
  read_spef $out/clock_$stage.spef
  set parasitics "extracted from $wired routed nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# CLOCK PATHS
# Each clock pin is traced back through buffers, inverters and clock gates to the root. The result of
# every net is kept, so each branch of the tree is walked once.
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set traced [dict create]
proc trace_net {net} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  set found [list gate "" stages 0]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[string match ICG* $master]} {
      set clock_input [$inst findITerm CLK]
      set found [trace_net [$clock_input getNet]]
      dict set found gate [plain [$inst getName]]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
      set found [trace_net [[lindex $inputs 0] getNet]]
      dict incr found stages
    }
  }
  dict set traced $name $found
  return $found
}

proc region_of {instance gate} {
  if {[regexp {^u_gate_lane\[(\d+)\]} $gate -> lane]} {
    return lane$lane
  }
  if {[regexp {^u_gate_(\w+)} $gate -> region]} {
    return $region
  }
  if {$gate ne ""} {
    return "gate $gate"
  }
  switch -glob -- $instance {
    u_framer.* {return framer}
    u_ring.* {return ring}
    u_slot_control.* - u_config.* - u_reset_* {return control}
  }
  return ungated
}

# ARRIVALS
# The latency of a pin is the late arrival of its rising edge less the time of the clock edge that
# caused it.
proc latency_of {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set waveform [$clock waveform]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) (\^|v)\) r (\S+):(\S+)} $line -> name edge early late]} {
      if {$name ne [get_name $clock] || ![string is double -strict $late]} {
        continue
      }
      set edge_time [sta::time_sta_ui [lindex $waveform [expr {$edge eq "^" ? 0 : 1}]]]
      return [expr {$late - $edge_time}]
    }
  }
  return ""
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

set latency [dict create]
set region_pins [dict create]
set sram_pins [dict create]
set gate_pins [dict create]
set unmeasured {}
foreach clock_name $judged_clocks {
  set clock [get_clocks $clock_name]
  set buffered 0
  set latches [lmap pin [all_registers -clock $clock -level_sensitive -clock_pins] {get_full_name $pin}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set name [plain [$inst getName]]
    set path [trace_net [$iterm getNet]]
    if {[dict get $path stages] > 0} {
      incr buffered
    }
    set value [latency_of $pin $clock]
    if {$value eq ""} {
      lappend unmeasured [get_full_name $pin]
      continue
    }
    dict set latency $name $value
    set gate [dict get $path gate]
    if {[[$inst getMaster] isBlock]} {
      dict lappend sram_pins $clock_name $value
    } elseif {[get_full_name $pin] in $latches} {
      dict lappend region_pins [list $clock_name latches $gate] [list $name $value [dict get $path stages]]
    } else {
      dict lappend region_pins [list $clock_name [region_of $name $gate] $gate] [list $name $value [dict get $path stages]]
    }
  }
  dict set buffered_pins $clock_name $buffered
}

# Gates are no sinks, but their own clock pins show where each region leaves the trunk.
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_gate_* $name]} {
    set value [latency_of [get_pins $name/CLK] [get_clocks clk_core]]
    if {$value ne ""} {
      dict set gate_pins $name $value
    }
  }
}

# HEADER
say "Clock insertion delay and skew of $top, stage $stage ([file tail $database]), at SS with propagated clocks."
say "Parasitics $parasitics. Latencies are late arrivals of the rising edge at the clock pins, without the"
say "derates of [file tail $func_sdc], in ps. Limits: insertion $insertion_limit ps with gates, skew $skew_limit ps."
say ""

# A clock with no buffer between its root and any register has no tree, so its latencies are ideal.
set unbuilt {}
set empty {}
foreach clock_name $judged_clocks {
  if {[dict get $buffered_pins $clock_name] == 0} {
    lappend unbuilt $clock_name
  }
  if {![llength [lsearch -all -index 0 [dict keys $region_pins] $clock_name]]} {
    lappend empty $clock_name
  }
}
if {[llength $unbuilt]} {
  foreach clock_name $unbuilt {
    say "$clock_name: clock tree not built, no buffer between the root and any register"
  }
  refuse "clock tree not built for [join $unbuilt { and }]"
}
if {[llength $empty]} {
  refuse "no register found on [join $empty { and }]"
}
if {[llength $unmeasured]} {
  refuse "[llength $unmeasured] clock pins have no arrival of their clock, such as [lindex $unmeasured 0]"
}

# REGIONS
set row "%-9s %-9s %-24s %9s %7s %8s %8s %8s %8s"
say [format $row clock region gate registers levels min mean max spread]
set region_rank {crossbar 12 tower 13 sorter 14 framer 15 control 16 ring 17 latches 18 ungated 19}
set order {}
foreach key [dict keys $region_pins] {
  lassign $key clock_name region gate
  set rank 20
  if {[regexp {^lane(\d+)$} $region -> lane]} {
    set rank $lane
  } elseif {[dict exists $region_rank $region]} {
    set rank [dict get $region_rank $region]
  }
  lappend order [list [expr {100 * [lsearch $judged_clocks $clock_name] + $rank}] $key]
}
set all_core {}
set strays {}
foreach entry [lsort -integer -index 0 $order] {
  set key [lindex $entry 1]
  lassign $key clock_name region gate
  set values {}
  set levels {}
  foreach sink [dict get $region_pins $key] {
    lappend values [lindex $sink 1]
    lappend levels [lindex $sink 2]
    if {$clock_name eq "clk_core"} {
      lappend all_core [lrange $sink 0 1]
    }
  }
  lassign [summary $values] low mean high
  set levels [lsort -integer $levels]
  say [format $row $clock_name $region [expr {$gate eq "" ? "none" : [string map {.u_icg {}} $gate]}] [llength $values] \
    "[lindex $levels 0]-[lindex $levels end]" [format %.1f $low] [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]]]
  if {$region eq "ungated"} {
    lappend strays {*}[lmap sink [dict get $region_pins $key] {lindex $sink 0}]
  }
}
if {[llength $strays]} {
  say "Ungated registers outside the framer, control and ring: [join [lrange [lsort $strays] 0 3] {, }]"
}
say ""

# GATES AND SRAMS
set gate_row "%-28s %8s"
say [format $gate_row "regional gate, clock pin" latency]
foreach name [lsort -dictionary [dict keys $gate_pins]] {
  say [format $gate_row $name [format %.1f [dict get $gate_pins $name]]]
}
foreach clock_name [dict keys $sram_pins] {
  lassign [summary [dict get $sram_pins $clock_name]] low mean high
  say [format "SRAM clock pins on %s: %d, %.1f to %.1f ps, not judged" $clock_name [llength [dict get $sram_pins $clock_name]] $low $high]
}
say ""

# CROSSINGS
# A crossing register launches to or captures from a register of the other clock.
set core_pins [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  dict set core_pins [get_full_name [get_cells -of_objects $pin]] 1
}
set crossing_core [dict create]
set crossing_link [dict create]
set pairs {}
foreach pin [all_registers -clock [get_clocks clk_link] -clock_pins] {
  set link_cell [get_cells -of_objects $pin]
  set link_name [get_full_name $link_cell]
  set data_inputs [get_pins -of_objects $link_cell -filter "direction == input"]
  set data_inputs [lsearch -all -inline -not -exact $data_inputs $pin]
  foreach start [get_fanin -to $data_inputs -startpoints_only] {
    set cell [get_cells -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $core_pins $name]} {
      dict set crossing_core $name 1
      dict set crossing_link $link_name 1
      lappend pairs [list $name $link_name]
    }
  }
  set outputs [get_pins -of_objects $link_cell -filter "direction == output"]
  foreach end [get_fanout -from $outputs -endpoints_only] {
    set cell [get_cells -of_objects $end]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $core_pins $name]} {
      dict set crossing_core $name 1
      dict set crossing_link $link_name 1
      lappend pairs [list $link_name $name]
    }
  }
}

set crossing_values {}
foreach name [concat [dict keys $crossing_core] [dict keys $crossing_link]] {
  if {[dict exists $latency $name]} {
    lappend crossing_values [dict get $latency $name]
  }
}
set worst_pair {}
set worst_pair_skew -1
foreach pair $pairs {
  lassign $pair launch capture
  if {[dict exists $latency $launch] && [dict exists $latency $capture]} {
    set skew [expr {abs([dict get $latency $capture] - [dict get $latency $launch])}]
    if {$skew > $worst_pair_skew} {
      set worst_pair_skew $skew
      set worst_pair $pair
    }
  }
}

# RESULTS
set result_row "%-44s %9s %9s  %s"
say [format $result_row result measured limit verdict]
proc judge {label value limit} {
  global result_row failures
  set good [expr {$value <= $limit}]
  say [format $result_row $label [format %.1f $value] [format %.1f $limit] [expr {$good ? "PASS" : "FAIL"}]]
  if {!$good} {
    lappend failures "$label [format %.1f $value] ps over $limit ps"
  }
}

foreach clock_name $judged_clocks {
  set values {}
  dict for {key sinks} $region_pins {
    if {[lindex $key 0] eq $clock_name} {
      lappend values {*}[lmap sink $sinks {lindex $sink 1}]
    }
  }
  judge "$clock_name insertion, worst register" [lindex [summary $values] 2] $insertion_limit
}

set core_values [lmap sink $all_core {lindex $sink 1}]
lassign [summary $core_values] low mean high
judge "clk_core skew over all regions" [expr {$high - $low}] $skew_limit
set earliest [lindex [lsort -real -index 1 $all_core] 0 0]
set latest [lindex [lsort -real -index 1 $all_core] end 0]

if {![llength $crossing_values] || ![llength $worst_pair]} {
  refuse "no register of clk_core launches to or captures from clk_link"
}
lassign [summary $crossing_values] low mean high
judge "clk_core to clk_link skew at crossings" [expr {$high - $low}] $skew_limit
say ""
say "clk_core earliest register $earliest, latest $latest."
say [format "Crossing registers: %d on clk_core, %d on clk_link, %d launch and capture pairs, worst pair %.1f ps (%s to %s)." \
  [dict size $crossing_core] [dict size $crossing_link] [llength $pairs] $worst_pair_skew {*}$worst_pair]

finish
