source [file join [file dirname [info script]] metal_settings.tcl]
set out $eco_dir

read_corner_views $eco_corners
read_db $out/$top.odb
set ::clock_tree_built 1
read_eco_modes $eco_corners
read_spef $out/$top.spef

set block [ord::get_db_block]
set faults {}

# REPORTS
write_summary $out/timing_eco.txt
set report $out/timing.rpt
set file [open $report w]
puts $file "ECO database with parasitics extracted as at sign-off, propagated clocks, modes func, shift and capture at [join $eco_corners {, }].\n"
close $file
foreach scene [sta::scenes] {
  set name [$scene name]
  tee -file $report -append "report_check_types -scenes $name -max_delay -min_delay -max_slew -max_capacitance -max_fanout -violators"
  tee -file $report -append "report_checks -scenes $name -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1"
  tee -file $report -append "report_checks -scenes $name -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1"
}

# PATHS THROUGH THE CHANGE
# Register pins that a new net reaches, and the scan inputs of the used flops.
set endpoints {}
foreach net [$block getNets] {
  if {![string match $eco_prefix* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      lappend endpoints $iterm
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfh_* [$inst getName]] && [string match $eco_prefix* [[[$inst findITerm D] getNet] getName]]} {
    lappend endpoints [$inst findITerm SI]
  }
}
set file [open $out/new_paths.rpt w]
puts $file [format "%-16s %-48s %10s %10s" scene endpoint setup hold]
foreach scene [sta::scenes] {
  foreach iterm $endpoints {
    set pin [sta::db_to_sta_pin $iterm]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -scenes [$scene name] -to $pin -path_delay $delay -group_path_count 1]
      lappend slacks [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    }
    puts $file [format "%-16s %-48s %10s %10s" [$scene name] [get_full_name $pin] {*}$slacks]
    foreach slack $slacks {
      if {$slack eq "none"} {
        lappend faults "[get_full_name $pin] has no timed path in [$scene name]"
      }
    }
  }
}
close $file
puts "metal eco: [llength $endpoints] register pins behind the change timed in new_paths.rpt"

# REGIONAL GATES
set file [open $out/gates.rpt w]
puts $file [format "%-24s %12s %12s" gate "enable setup" "enable hold"]
set enable_slacks {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pin [sta::db_to_sta_pin [$inst findITerm ENA]]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    lappend enable_slacks [list $setup $hold]
    puts $file [format "%-24s %12.1f %12.1f" [string map {\\ {}} [$inst getName]] $setup $hold]
  }
}
close $file
puts [format "metal eco: enable slack at %d regional gates, setup %.1f ps, hold %.1f ps at worst" [llength $enable_slacks] \
  [tcl::mathfunc::min {*}[lmap pair $enable_slacks {lindex $pair 0}]] [tcl::mathfunc::min {*}[lmap pair $enable_slacks {lindex $pair 1}]]]

# AGAINST THE START
# Every mode must meet setup and hold at every corner. The change from release 1.3 is reported.
proc read_summary {path} {
  set file [open $path r]
  set rows {}
  foreach line [lrange [split [read $file] "\n"] 1 end] {
    if {[llength $line] == 6} {
      dict set rows [lindex $line 0] [lrange $line 1 end]
    } elseif {[string trim $line] ne ""} {
      error "metal eco: unread line in $path: $line"
    }
  }
  close $file
  return $rows
}

set start [read_summary $out/timing_start.txt]
set eco [read_summary $out/timing_eco.txt]
if {[lsort [dict keys $start]] ne [lsort [dict keys $eco]] || [dict size $eco] != 3 * [llength $eco_corners]} {
  error "metal eco: the summaries name different scenes ([dict keys $start]; [dict keys $eco])"
}
set file [open $out/compare.rpt w]
puts $file [format "%-16s %-6s %9s %9s %9s" scene figure start eco change]
dict for {scene figures} $eco {
  foreach figure {setup hold lane_setup lane_hold hold_tns} value $figures before [dict get $start $scene] {
    if {$value eq "none" || $before eq "none"} {
      if {$value ne $before} {
        lappend faults "$scene $figure is $value, was $before"
      }
      continue
    }
    puts $file [format "%-16s %-10s %9.1f %9.1f %+9.1f" $scene $figure $before $value [expr {$value - $before}]]
    if {$figure in {setup hold} && $value < 0} {
      lappend faults "$scene $figure misses ($value ps)"
    }
  }
}
close $file
write_misses $out/hold_eco.rpt 0.0

if {[llength $faults]} {
  error "metal eco: [join $faults {; }]"
}
puts "metal eco: setup and hold met in every mode at every corner"
