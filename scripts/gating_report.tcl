source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
set gated_share_limit 85.0
set enable_slack_limit 0.0
set regions {lane0 lane1 lane2 lane3 lane4 lane5 lane6 lane7 lane8 lane9 lane10 lane11 crossbar tower sorter}

# REPORT
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : ""}]
set out $build_dir/reports
file mkdir $out
set report_file $out/gating_$stage.rpt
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
    puts "gating-report: FAIL [join $failures {, }]"
    exit 1
  }
  puts "gating-report: PASS, report in $report_file"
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

# A clock pin driven by a buffer or an inverter shows a built tree. Without one, a single net reaches
# thousands of sinks and its propagated arrivals mean nothing, so the clocks stay ideal with the latency
# estimate of the placement.
set buffered_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach term [[$iterm getNet] getITerms] {
      if {[$term isOutputSignal] && [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
        incr buffered_pins
      }
    }
  }
}
set ::clock_tree_built [expr {$buffered_pins > 0}]
read_sdc $func_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  set clocking "propagated clocks"
} else {
  set_clock_latency $clock_latency_estimate [all_clocks]
  set clocking "ideal clocks (tree not built, $clock_latency_estimate ps estimated latency)"
}
source $platform_dir/setRC.tcl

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
  write_spef $out/gating_$stage.spef
  read_spef $out/gating_$stage.spef
  set parasitics "extracted from $wired routed nets"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# GATES
proc plain {name} {
  return [string map {\\ {}} $name]
}

set gates [dict create]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_gate_* $name]} {
    continue
  }
  if {[regexp {^u_gate_lane\[(\d+)\]} $name -> lane]} {
    set region lane$lane
  } elseif {![regexp {^u_gate_([a-z]+)} $name -> region]} {
    set region $name
  }
  dict set gates $name $region
}

# CLOCK PATHS
# A flop is gated when the first cell that is neither a buffer nor an inverter on the way back from its
# clock pin is one of the regional gates.
set traced [dict create]
proc gate_of {net} {
  global traced gates
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs $input
      }
    }
    if {[dict exists $gates [plain [$inst getName]]]} {
      set gate [plain [$inst getName]]
    } elseif {[llength $inputs] == 1 && [regexp {^(BUF|INV|HB)} $master]} {
      set gate [gate_of [[lindex $inputs 0] getNet]]
    }
  }
  dict set traced $name $gate
  return $gate
}

set flops 0
set gated_flops [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  incr flops
  set gate [gate_of [$iterm getNet]]
  if {$gate ne ""} {
    dict incr gated_flops $gate
  }
}

# ENABLE SLACK
# The setup check of each gate's ENA pin against its own clock pin, as the library's gate model defines it.
set slack [dict create]
set start [dict create]
foreach name [dict keys $gates] {
  set ends [find_timing_paths -to [get_pins $name/ENA] -path_delay max]
  if {![llength $ends]} {
    continue
  }
  set end [lindex $ends 0]
  dict set slack $name [sta::time_sta_ui [$end slack]]
  dict set start $name [get_full_name [$end startpoint]]
}

# HEADER
say "Clock gating of $top, stage $stage ([file tail $database]), at SS with $clocking."
say "Parasitics $parasitics. Slacks in ps. Limits: gated share $gated_share_limit %, enable slack $enable_slack_limit ps."
say ""

# REGIONS
set row "%-9s %-24s %7s %10s  %s"
say [format $row region gate flops "ENA slack" "enable starts at"]
set found_regions {}
set worst ""
foreach region $regions {
  set names [lsort -dictionary [lmap {name owner} $gates {expr {$owner eq $region ? $name : [continue]}}]]
  if {![llength $names]} {
    say [format $row $region none - - "no gate found"]
    continue
  }
  lappend found_regions $region
  foreach name $names {
    set count [expr {[dict exists $gated_flops $name] ? [dict get $gated_flops $name] : 0}]
    if {[dict exists $slack $name]} {
      set value [dict get $slack $name]
      if {$worst eq "" || $value < [lindex $worst 0]} {
        set worst [list $value $name]
      }
      say [format $row $region [string map {.u_icg {}} $name] $count [format %.1f $value] [dict get $start $name]]
    } else {
      say [format $row $region [string map {.u_icg {}} $name] $count - "ENA not timed"]
    }
  }
}
say ""

set missing [lmap region $regions {expr {$region in $found_regions ? [continue] : $region}}]
set untimed [lmap name [dict keys $gates] {expr {[dict exists $slack $name] ? [continue] : $name}}]
set strays [lmap {name owner} $gates {expr {$owner in $regions ? [continue] : $name}}]
if {[llength $missing]} {
  refuse "no regional gate for [join $missing {, }]"
}
if {[llength $untimed]} {
  refuse "the enable of [join $untimed {, }] is not timed"
}
if {[llength $strays]} {
  refuse "gates [join $strays {, }] belong to no region"
}
if {!$flops} {
  refuse "no clk_core flop found"
}

# RESULTS
set gated [tcl::mathop::+ 0 {*}[dict values $gated_flops]]
set share [expr {100.0 * $gated / $flops}]
set result_row "%-40s %10s %10s  %s"
say [format $result_row result measured limit verdict]

set good [expr {$share >= $gated_share_limit}]
say [format $result_row "clk_core flops behind a regional gate" [format %.1f%% $share] [format %.1f%% $gated_share_limit] [expr {$good ? "PASS" : "FAIL"}]]
if {!$good} {
  lappend failures [format "gated share %.1f %% under %.1f %%" $share $gated_share_limit]
}

lassign $worst worst_slack worst_gate
set good [expr {$worst_slack >= $enable_slack_limit}]
say [format $result_row "worst enable slack ([string map {.u_icg {}} $worst_gate])" [format %.1f $worst_slack] [format %.1f $enable_slack_limit] [expr {$good ? "PASS" : "FAIL"}]]
if {!$good} {
  set late [lmap {name value} $slack {expr {$value < $enable_slack_limit ? $name : [continue]}}]
  lappend failures [format "enable slack %.1f ps at %s, negative at %d gates" $worst_slack [string map {.u_icg {}} $worst_gate] [llength $late]]
}
say ""
say "clk_core flops: $flops, of which $gated behind the [dict size $gates] regional gates and [expr {$flops - $gated}] ungated."

finish
