# sta keeps set_thread_count in its own namespace, and the settings call it.
if {[info commands set_thread_count] eq ""} {
  interp alias {} set_thread_count {} sta::set_thread_count
}
source [file join [file dirname [info script]] .. flow settings.tcl]

# LIMITS
# The timing model folds each register's own clock arrival into its port arcs and keeps only an early
# and a late insertion delay for each clock, from which the model's budgets are counted here. The flat
# counts them from the register nearest the mean arrival. On the release 1.0 final database the whole
# figures agreed within 16.3 ps in both modes, and 20 ps leaves room above that.
set tolerance 20.0

# PORT GROUPS
# Every port but the clocks is in one group. The clocks' own checks are no port budgets.
set port_groups {
  lane_inputs  {lane_data[*] lane_mark[*]}
  ring_inputs  {ring_in_data[*] ring_in_valid}
  resets       {rst_core_n rst_link_n rst_ring_n}
  scan_inputs  {scan_in[*] scan_en scan_mode}
  link_outputs {link_data[*]}
  ring_outputs {ring_out_data[*] ring_out_valid}
  scan_outputs {scan_out[*]}
}
set clock_ports {clk_core clk_link clk_ring clk_scan}

# The checks that each mode must time in both views. A group left out may have paths in neither view.
# The reset bounds have no hold, and the chain inputs are held idle in mode func. In mode shift only
# the chains are timed.
set required {
  func {
    lane_inputs {setup hold} ring_inputs {setup hold} resets setup link_outputs {setup hold}
    ring_outputs {setup hold} scan_outputs {setup hold}
  }
  shift {
    scan_inputs {setup hold} scan_outputs {setup hold}
  }
}
set mode_constraints [dict create func $func_sdc shift $shift_sdc]
set model_kinds {func "" shift TEST_}

# Release 1.3 takes the same check against its own database.
set release [expr {[info exists ::env(VIEWS_RELEASE)] ? $::env(VIEWS_RELEASE) : "1.2"}]
set step [expr {[info exists ::env(VIEWS_1_2_CHECK_STEP)] ? $::env(VIEWS_1_2_CHECK_STEP) : ""}]
set out [file normalize $::env(VIEWS_1_2_CHECK_DIR)]
file mkdir $out

proc require {path} {
  if {![file isfile $path]} {
    error "views $::release check: $path is missing"
  }
}

proc read_text {path} {
  require $path
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# CELL LIBRARIES
# With scan_en held high, the timer takes the condition of the clock gates' first fall arc as always
# true and then drops their unconditional rise arc, so no rising edge leaves a gate and every gated
# register of mode shift goes untimed. The sequential libraries are read from copies without the
# condition of that arc, in every mode and view.
proc cell_libraries {corner} {
  global out
  set files {}
  set folder $out/liberty_$corner
  file mkdir $folder
  foreach path [corner_libraries $corner] {
    if {![string match *_SEQ_* [file tail $path]]} {
      lappend files $path
      continue
    }
    set text [read_text $path]
    set count [regsub -all {(timing_type : combinational_fall;\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {!$count} {
      error "views $::release check: no clock gate condition found in $path"
    }
    set copy $folder/[file tail $path]
    set file [open $copy w]
    puts -nonewline $file $text
    close $file
    puts "views $::release check: $count clock gate conditions left out of $copy"
    lappend files $copy
  }
  return $files
}

proc is_slack {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# EXCEPTED OUTPUTS
# The output ports that a plain set_false_path -to names, without -from, -through or a setup or hold
# qualifier, are recorded as the mode's constraints are read. The count of the calls is held against
# the constraint files, so that a reader that bypassed the procedure cannot leave the list short.
set false_paths 0
set excepted {}
rename set_false_path sdc_set_false_path
proc set_false_path {args} {
  global false_paths excepted
  incr false_paths
  set targets {}
  set others {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    if {[lindex $args $index] eq "-to"} {
      incr index
      set targets [lindex $args $index]
    } else {
      lappend others [lindex $args $index]
    }
  }
  if {![llength $others]} {
    foreach target $targets {
      set port [get_ports -quiet [get_name $target]]
      if {[llength $port] && [get_property $port direction] eq "output"} {
        lappend excepted [get_name $port]
      }
    }
  }
  uplevel 1 [linsert $args 0 sdc_set_false_path]
}

proc read_constraints {path} {
  global false_paths excepted
  read_sdc $path
  set written 0
  foreach file [list $path [file join [file dirname $path] common.sdc]] {
    incr written [regexp -all -line {^\s*set_false_path\s} [read_text $file]]
  }
  if {$false_paths != $written} {
    error "views $::release check: $written set_false_path lines in $path and common.sdc, $false_paths seen while reading them"
  }
  set excepted [lsort -unique $excepted]
}

# Number of timing groups of each pin of a model, from its Liberty text
proc model_arcs {path} {
  set arcs {}
  set pin ""
  foreach line [split [read_text $path] \n] {
    if {[regexp {^\s*pin\("(\S+)"\)} $line -> pin]} {
      dict set arcs $pin 0
    } elseif {$pin ne "" && [regexp {^\s*timing\(\)\s*\{} $line]} {
      dict incr arcs $pin
    }
  }
  return $arcs
}

# Worst setup and hold slack of a group's ports, and how many ports have paths of each kind. Each slack
# is moved by the shift that the command prefix gives for the path's clock.
proc group_figures {patterns {shift_command ""}} {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    error "views $::release check: no port matches $patterns"
  }
  set direction [get_property [lindex $ports 0] direction]
  set figures {}
  foreach side {max min} check {setup hold} {
    set worst none
    set from_or_to [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $from_or_to $ports -path_delay $side -group_path_count 1000 -endpoint_path_count 1] {
      set slack [get_property $end slack]
      if {![is_slack $slack]} continue
      if {$shift_command ne ""} {
        set slack [expr {$slack + [{*}$shift_command $end $direction $check]}]
      }
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    set count 0
    foreach port $ports {
      set pin [sta::get_port_pin $port]
      if {[sta::pin_sim_logic_value $pin] eq "X" && [is_slack [get_property $pin slack_$side]]} {
        incr count
      }
    }
    dict set figures $check $worst
    dict set figures ${check}_ports $count
  }
  return $figures
}

proc check_port_groups {} {
  global port_groups clock_ports
  set grouped {}
  foreach port [get_ports [concat $clock_ports {*}[dict values $port_groups]]] {
    dict set grouped [get_name $port] 1
  }
  foreach port [get_ports *] {
    if {![dict exists $grouped [get_name $port]]} {
      error "views $::release check: port [get_name $port] is in no port group"
    }
  }
}

# Each group line also gives how many of its ports the mode excepts, and in the model how many ports
# carry arcs and how many of those are excepted ones.
proc write_figures {path heading {shift_command ""} {arcs ""}} {
  global port_groups excepted
  check_port_groups
  set file [open $path w]
  puts $file $heading
  dict for {group patterns} $port_groups {
    set figures [group_figures $patterns $shift_command]
    set names [lmap port [get_ports $patterns] {get_name $port}]
    dict set figures excepted [llength [lmap name $names {expr {$name in $excepted ? $name : [continue]}}]]
    dict set figures arcs -
    dict set figures excepted_arcs -
    if {$arcs ne ""} {
      set carrying [lmap name $names {expr {[dict exists $arcs $name] && [dict get $arcs $name] ? $name : [continue]}}]
      dict set figures arcs [llength $carrying]
      dict set figures excepted_arcs [llength [lmap name $carrying {expr {$name in $excepted ? $name : [continue]}}]]
    }
    set line "group $group"
    foreach key {setup hold setup_ports hold_ports excepted arcs excepted_arcs} {
      set value [dict get $figures $key]
      if {$key in {setup hold} && [is_slack $value]} {
        set value [format %.2f $value]
      }
      append line " $key $value"
    }
    puts $file $line
    puts "views $::release check: $line"
  }
  close $file
}

# TIMING OF ONE VIEW
# VIEWS_1_2_CHECK_MODE is func, timed on the func models, or shift, timed on the test models.
if {$step in {model flat}} {
  set mode $::env(VIEWS_1_2_CHECK_MODE)
  if {![dict exists $mode_constraints $mode]} {
    error "views $::release check: VIEWS_1_2_CHECK_MODE must be func or shift, not '$mode'"
  }
  set corner $::env(VIEWS_1_2_CHECK_CORNER)
  set tag [dict get $corner_tags $corner]
  set report $out/${step}_${mode}_[string tolower $tag].rpt
  file delete $report
  set model [file normalize $::env(VIEWS_1_2_CHECK_[dict get $model_kinds $mode]${tag}_LIB)]
  set source [file normalize $::env(VIEWS_1_2_CHECK_SOURCE)]
  foreach path [expr {$step eq "model" ? [list $model] : [list $source/$top.v $source/$top.spef]}] {
    require $path
  }
  foreach file [cell_libraries $corner] {
    read_liberty $file
  }
}

# MODEL
# The model is the only cell of a wrapper whose ports carry its pin names, so that the constraints of
# the mode apply unchanged, port drivers and loads included.
if {$step eq "model"} {
  read_liberty $model
  if {[llength [get_lib_cells */$top]] != 1} {
    error "views $::release check: $model does not hold exactly one cell $top"
  }

  set scalars {}
  set bus_bits {}
  foreach pin [get_lib_pins */$top/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend bus_bits $base $bit
    } else {
      dict set scalars $name [get_property $pin direction]
    }
  }
  set names {}
  set declarations {}
  dict for {name direction} $scalars {
    if {[dict exists $bus_bits $name]} {
      set bits [lsort -integer [dict get $bus_bits $name]]
      lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend names $name
  }
  set wrapper $out/wrapper_${mode}_[string tolower $tag].v
  set file [open $wrapper w]
  puts $file "module ${top}_wrapper ([join $names {, }]);"
  puts $file [join $declarations \n]
  puts $file "  $top u_block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
  puts $file "endmodule"
  close $file

  read_verilog $wrapper
  link_design ${top}_wrapper
  set ::clock_tree_built 1
  read_constraints [dict get $mode_constraints $mode]
  set_propagated_clock [all_clocks]

  # INSERTION DELAY
  # In the wrapper the budgets count from the model's clock pins, while the flat counts them from the
  # register at the mean arrival. Each port slack is therefore moved by the model's insertion delay of its
  # clock, late for setup and early for hold, as the flat reads its reference register.
  set insertion {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $name]
    set cut [string first "fall -> fall" $text]
    set rising [expr {$cut < 0 ? $text : [string range $text 0 $cut]}]
    if {[regexp -line {^\s*([-\d.]+)\s+([-\d.]+)\s+internal clock latency} $rising -> early late]} {
      dict set insertion $name [dict create early $early late $late]
    }
  }

  # The reset bounds ignore clock latency, but the model's reset arcs hold the synchronizers' clock
  # arrival. Their slack is moved back by the early insertion delay of the capturing clock.
  proc shift_by_insertion {end direction check} {
    global insertion
    set start_clock [get_property $end startpoint_clock]
    if {$direction eq "input" && $start_clock eq "NULL"} {
      set clock [get_name [get_property $end endpoint_clock]]
      set edge early
      set sign -1
    } elseif {$direction eq "input"} {
      set clock [get_name $start_clock]
      set edge [expr {$check eq "setup" ? "late" : "early"}]
      set sign [expr {$check eq "setup" ? -1 : 1}]
    } else {
      set clock [get_name [get_property $end endpoint_clock]]
      set edge [expr {$check eq "setup" ? "late" : "early"}]
      set sign [expr {$check eq "setup" ? 1 : -1}]
    }
    if {![dict exists $insertion $clock]} {
      error "views $::release check: the model gives no insertion delay for $clock"
    }
    return [expr {$sign * [dict get $insertion $clock $edge]}]
  }

  set heading "view model [file tail $model] mode $mode corner $corner"
  dict for {name delays} $insertion {
    append heading [format "\ninsertion %s early %.2f late %.2f" $name [dict get $delays early] [dict get $delays late]]
  }
  write_figures $report $heading shift_by_insertion [model_arcs $model]
  exit
}

# FLAT
# The parasitics are read before the constraints, so that the register at the mean clock arrival is
# found on the extracted layout, as sign-off finds it. Read after them, the budgets of mode shift
# counted from a clk_ring register 10 ps ahead of the mean. The timer keeps the loads of the first
# reading, so the parasitics are read again once set_load has run.
if {$step eq "flat"} {
  read_verilog $source/$top.v
  link_design $top
  read_spef $source/$top.spef
  set ::clock_tree_built 1
  read_constraints [dict get $mode_constraints $mode]
  set_propagated_clock [all_clocks]
  read_spef $source/$top.spef
  write_figures $report "view flat $source mode $mode corner $corner"
  exit
}

if {$step ne "compare"} {
  error "views $::release check: VIEWS_1_2_CHECK_STEP must be model, flat or compare, not '$step'"
}

# COMPARISON
set number {(-?[\d.]+|none)}
set faults {}
set rows {}
foreach mode {func shift} {
  foreach corner {slow fast} {
    set tag [string tolower [dict get $corner_tags $corner]]
    foreach view {model flat} {
      set path $out/${view}_${mode}_$tag.rpt
      require $path
      set file [open $path r]
      set text [read $file]
      close $file
      foreach group [dict keys $port_groups] {
        if {![regexp -line "^group $group setup $number hold $number setup_ports (\\d+) hold_ports (\\d+)\
            excepted (\\d+) arcs (\\d+|-) excepted_arcs (\\d+|-)\$" $text \
            -> setup hold setup_ports hold_ports excepted arcs excepted_arcs]} {
          error "views $::release check: no figures of $group in $path"
        }
        dict set figures $mode $tag $group $view [list $setup $hold $setup_ports $hold_ports $excepted $arcs $excepted_arcs]
      }
    }

    foreach group [dict keys $port_groups] {
      lassign [dict get $figures $mode $tag $group model] model_setup model_hold model_setup_ports model_hold_ports \
        excepted arcs excepted_arcs
      lassign [dict get $figures $mode $tag $group flat] flat_setup flat_hold flat_setup_ports flat_hold_ports flat_excepted
      set needed [expr {[dict exists $required $mode $group] ? [dict get $required $mode $group] : {}}]
      set row [list $group $mode $tag $arcs $excepted $model_setup $model_hold $flat_setup $flat_hold]
      if {$excepted != $flat_excepted} {
        lappend faults "$group $mode $tag: $excepted ports excepted in the model's run and $flat_excepted in the flat one"
      }
      if {$excepted_arcs} {
        lappend faults "$group $mode $tag: the model carries arcs on $excepted_arcs ports that mode $mode excepts"
      }
      foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] \
          model_ports [list $model_setup_ports $model_hold_ports] flat_ports [list $flat_setup_ports $flat_hold_ports] {
        if {$model_slack eq "none" && $flat_slack eq "none"} {
          lappend row [expr {$arcs ? "-" : "no arcs"}]
          if {$check in $needed} {
            lappend faults "$group $mode $tag $check: no paths in either view"
          }
        } elseif {$model_slack eq "none" || $flat_slack eq "none"} {
          lappend row -
          lappend faults "$group $mode $tag $check: model $model_slack, flat $flat_slack, paths in one view only"
        } else {
          set difference [expr {$model_slack - $flat_slack}]
          lappend row [format %.2f $difference]
          if {abs($difference) > $tolerance} {
            lappend faults [format "%s %s %s %s: model %.2f ps, flat %.2f ps, difference %+.2f ps beyond %.1f ps" \
              $group $mode $tag $check $model_slack $flat_slack $difference $tolerance]
          }
        }
        if {$model_ports != $flat_ports} {
          lappend faults "$group $mode $tag $check: ports with paths, $model_ports in the model and $flat_ports in the flat"
        }
      }
      lappend rows $row
    }
  }
}

set lines {}
set layout "%-13s %-6s %-6s %9s %9s %12s %12s %12s %12s %12s %12s"
lappend lines [format $layout group mode corner "arc ports" excepted "model setup" "model hold" \
  "flat setup" "flat hold" "setup diff" "hold diff"]
foreach row $rows {
  lappend lines [format $layout {*}$row]
}
lappend lines "Slack in ps. A difference is the model's figure less the flat one, and may be $tolerance ps at most."
lappend lines "Arc ports carry timing arcs in the model, and excepted ports are those that the mode's constraints"
lappend lines "except outright. \"no arcs\" marks a check with no arc in the model and no path in the flat."
foreach mode {func shift} {
  foreach tag {ss ff} {
    set file [open $out/model_${mode}_$tag.rpt r]
    foreach line [split [read $file] \n] {
      if {[string match insertion* $line]} {
        lappend lines "model $mode [string toupper $tag] $line"
      }
    }
    close $file
  }
}
foreach fault $faults {
  lappend lines "views $::release check: FAIL $fault"
}
set file [open $out/views_[string map {. _} $::release]_check.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

if {[llength $faults]} {
  error "views $::release check: [llength $faults] faults, report in $out/views_[string map {. _} $::release]_check.rpt"
}
puts "views $::release check: PASS, report in $out/views_[string map {. _} $::release]_check.rpt"
