source [file join [file dirname [info script]] settings.tcl]

# CAPTURE ECO
# The ECO starts from the final database of release 1.0 and is timed in every mode at all three corners,
# because capture hold misses at the typical corner too.
set start_dir $build_dir/final
set eco_dir $build_dir/capture_eco
set eco_corners {slow typical fast}
set capture_sdc $root/constraints/capture.sdc
set capture_hold_margin 5.0  ;# ps, as for the last hold repair of release 1.0

# Delay cells pad the lane inputs. The repair list of the flow bars them (*xp*), since they are slow
# for any other use.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Modes func, shift and capture, each at every corner. The scenes of mode func take the corners' names.
proc read_eco_modes {corners} {
  global func_sdc shift_sdc capture_sdc
  read_sdc -mode func $func_sdc
  set_propagated_clock [all_clocks]
  foreach {mode sdc} [list shift $shift_sdc capture $capture_sdc] {
    set_mode $mode
    foreach corner $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
    }
    read_sdc -mode $mode $sdc
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

proc scene_mode {scene} {
  if {[regexp {^(shift|capture)_} $scene -> mode]} {
    return $mode
  }
  return func
}

proc scene_corner {scene} {
  regsub {^(shift|capture)_} $scene {} corner
  return $corner
}

# Hold misses under a margin, each endpoint once, with the worst path's startpoint as its class.
proc hold_misses {scene margin} {
  set misses {}
  foreach path [find_timing_paths -scenes $scene -path_delay min -slack_max $margin \
                  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
      set class "[regsub {\[.*} [get_full_name $start] {}] input"
    } else {
      set class register
    }
    lappend misses [list [get_full_name [get_property $path endpoint]] $class [get_property $path slack]]
  }
  return $misses
}

proc write_misses {path margin} {
  set file [open $path w]
  puts $file [format "%-16s %-18s %9s  %s" scene class slack endpoint]
  foreach scene [sta::scenes] {
    foreach miss [hold_misses [$scene name] $margin] {
      lassign $miss endpoint class slack
      puts $file [format "%-16s %-18s %9.1f  %s" [$scene name] $class $slack $endpoint]
    }
  }
  close $file
}

# Worst setup and hold of each scene, over all paths and over the lane inputs alone.
proc write_summary {path} {
  set lane_inputs [get_ports {lane_data[*] lane_mark[*]}]
  set file [open $path w]
  puts $file [format "%-16s %9s %9s %11s %11s %9s" scene setup hold lane_setup lane_hold hold_tns]
  foreach scene [sta::scenes] {
    set name [$scene name]
    set lane {}
    foreach delay {max min} {
      set paths [find_timing_paths -scenes $name -from $lane_inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        lappend lane [format %.1f [get_property [lindex $paths 0] slack]]
      } else {
        lappend lane none
      }
    }
    puts $file [format "%-16s %9.1f %9.1f %11s %11s %9.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] {*}$lane \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  close $file
}
