set root [file normalize [file join [file dirname [info script]] ..]]
set top tpg_quadrant
set out [file normalize $::env(FLOW_BUILD)]/views
set step $::env(VIEWS_STEP)

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

# CHECKS
# Run by the timer alone, on the written views. The ports and sides come from the interface document,
# the directions and the die from the final DEF through the pin order file.
if {$step eq "check"} {
  set faults {}

  set expected {}
  foreach line [split [read_text $root/doc/interface.rst] "\n"] {
    if {[regexp {^(\w+)\s+(\d+)\s+(north|south|east|west)\s} $line -> name width side]} {
      if {$width == 1} {
        dict set expected $name $side
      } else {
        for {set bit 0} {$bit < $width} {incr bit} {
          dict set expected "$name\[$bit\]" $side
        }
      }
    }
  }

  set placed {}
  foreach line [split [read_text $out/$top.pins] "\n"] {
    if {[regexp {^# die ([\d.]+) x ([\d.]+) um} $line -> die_width die_height]} {
      continue
    }
    if {[regexp {^(north|south|east|west)\s+\d+\s+(\S+)\s+(\w+)\s} $line -> side name direction]} {
      dict set placed $name [list $side $direction]
    }
  }
  if {![dict size $expected] || ![dict size $placed] || ![info exists die_width]} {
    error "views check: no ports read from the interface document or the pin order file"
  }
  dict for {name side} $expected {
    if {![dict exists $placed $name]} {
      lappend faults "port $name is not in the final DEF"
    } elseif {[lindex [dict get $placed $name] 0] ne $side} {
      lappend faults "port $name is on the [lindex [dict get $placed $name] 0] edge, not $side"
    }
  }
  foreach name [dict keys $placed] {
    if {![dict exists $expected $name]} {
      lappend faults "port $name of the final DEF is not in the interface document"
    }
  }

  # Abstract
  set lef [read_text $out/$top.lef]
  if {![regexp {SIZE ([\d.]+) BY ([\d.]+) ;} $lef -> lef_width lef_height]} {
    lappend faults "abstract has no SIZE"
  } elseif {abs($lef_width - $die_width) > 1e-3 || abs($lef_height - $die_height) > 1e-3} {
    lappend faults "abstract is $lef_width x $lef_height um, die is $die_width x $die_height um"
  }
  set lef_pins {}
  set name ""
  foreach line [split $lef "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set lef_pins $name [list "" 0]
    } elseif {$name ne "" && [regexp {^    DIRECTION (\w+) ;} $line -> direction]} {
      dict set lef_pins $name [list [string tolower $direction] [lindex [dict get $lef_pins $name] 1]]
    } elseif {$name ne "" && [regexp {^      LAYER M\d+ ;} $line]} {
      dict set lef_pins $name [list [lindex [dict get $lef_pins $name] 0] 1]
    } elseif {[regexp {^  END } $line]} {
      set name ""
    }
  }
  dict for {name place} $placed {
    if {![dict exists $lef_pins $name]} {
      lappend faults "abstract lacks port $name"
    } elseif {[lindex [dict get $lef_pins $name] 0] ne [lindex $place 1]} {
      lappend faults "abstract gives $name as [lindex [dict get $lef_pins $name] 0], not [lindex $place 1]"
    } elseif {[lindex [dict get $lef_pins $name] 1] == 0} {
      lappend faults "abstract port $name has no shape"
    }
  }
  foreach supply {VDD VSS} {
    if {![dict exists $lef_pins $supply]} {
      lappend faults "abstract lacks supply pin $supply"
    }
  }

  # Timing models
  set clock_to_output {}
  foreach tag {ss ff} {
    set library ${top}_$tag
    read_liberty $out/$library.lib
    set lib_pins {}
    foreach pin [get_lib_pins $library/$top/*] {
      dict set lib_pins [get_name $pin] [get_property $pin direction]
    }
    dict for {name place} $placed {
      if {![dict exists $lib_pins $name]} {
        lappend faults "$library lacks port $name"
      } elseif {[dict get $lib_pins $name] ne [lindex $place 1]} {
        lappend faults "$library gives $name as [dict get $lib_pins $name], not [lindex $place 1]"
      }
    }

    # Least clock-to-output of link_data, at the smallest clock slew and load of each table
    set least {}
    set in_link 0
    set take 0
    foreach line [split [read_text $out/$library.lib] "\n"] {
      if {[regexp {^    pin\("(\S+)"\)} $line -> name]} {
        set in_link [string match {link_data\[*\]} $name]
      } elseif {$in_link && [regexp {cell_(rise|fall)\(} $line]} {
        set take 1
      } elseif {$take && [regexp {values\("([\d.]+)} $line -> value]} {
        lappend least $value
        set take 0
      }
    }
    if {![llength $least]} {
      lappend faults "$library has no clock-to-output arc on link_data"
      dict set clock_to_output $tag 0
    } else {
      dict set clock_to_output $tag [tcl::mathfunc::min {*}$least]
      puts [format "views check: %s link_data clock-to-output %.1f ps at least, %d tables" \
        $library [dict get $clock_to_output $tag] [llength $least]]
    }
  }
  if {[dict get $clock_to_output ss] <= [dict get $clock_to_output ff]} {
    lappend faults "SS clock-to-output of link_data is not above the FF one"
  }

  if {[llength $faults]} {
    error "views check: [llength $faults] faults\n[join [lrange $faults 0 19] \n]"
  }
  puts "views check: [dict size $placed] ports in the interface document, the final DEF, the abstract and both timing models agree"
  exit
}

source [file join [file dirname [info script]] settings.tcl]
file mkdir $out

# The first line of a written view names the program that wrote it. The project's copies say instead
# which target writes them, so that a rebuilt view equals the committed one.
proc mark_generated {path opening closing} {
  set file [open $path r]
  set text [read $file]
  close $file
  set first [string range $text 0 [expr {[string first \n $text] - 1}]]
  if {![regexp {^\S+ generated-by: } $first]} {
    error "views: $path does not begin with the writer's line"
  }
  set text "$opening Generated by make views from the final database. Do not edit.$closing[string range $text [string length $first] end]"
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# VIEWS_STEP is abstract, or the corner of one timing model. Each timing model is written in a
# session of its own with only its corner loaded, because with several corners loaded the fast
# model takes the clock-to-output of the slow one.
if {$step eq "abstract"} {
  set corner slow
} elseif {$step in $timing_corners} {
  set corner $step
} else {
  error "views: VIEWS_STEP must be check, abstract or one of $timing_corners, not $step"
}

read_corner_views [list $corner]
read_db $build_dir/final/$top.odb

# ABSTRACT
if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  mark_generated $out/$top.lef "#" ""
  puts "views: abstract written to $out/$top.lef"
  exit
}

# TIMING MODEL
# The copy of mode func has no set_driving_cell lines. The model would otherwise count the port
# driver of the clock into every arc, and the top adds its own driver to each pin.
set ::clock_tree_built 1
read_sdc $out/model/func.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/final/$top.spef

foreach scene [sta::scenes] {
  puts [format "views: %s setup %.1f ps, hold %.1f ps" [$scene name] \
    [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
}

set tag [string tolower [dict get $corner_tags $corner]]
write_timing_model -corner $corner -library_name ${top}_$tag -cell_name $top $out/${top}_$tag.lib
mark_generated $out/${top}_$tag.lib "/*" " */"
puts "views: timing model written to $out/${top}_$tag.lib"
