source [file join [file dirname [info script]] settings.tcl]

set stage $::env(CHECK_STAGE)
set out $build_dir/$stage
set checks [dict get {
  floorplan {macros}
  pdn {macros supplies}
  place {macros supplies constraints}
} $stage]

read_views slow
read_db $out/$top.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0

proc fault {text} {
  global faults
  puts "check: FAIL $text"
  incr faults
}

# Lines of a report that name objects under a check_setup warning, keyed by the warning.
proc setup_findings {file} {
  set findings [dict create]
  set heading ""
  set report [open $file r]
  foreach line [split [read $report] \n] {
    if {[regexp {^Warning: (.*)$} $line -> heading]} {
      dict set findings $heading {}
    } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> name]} {
      dict lappend findings $heading [string map {\\ {}} $name]
    }
  }
  close $report
  return $findings
}

# MACROS
# A macro must be fixed, lie inside the core, overlap no other macro and have every signal pin on a
# routing track of its layer, or the router cannot reach it.
if {"macros" in $checks} {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    fault "no macro in the design"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fault "macro $name at ([$box xMin] [$box yMin]) leaves the core"
    }

    set off_track {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
            continue
          }
          set grid [$block findTrackGrid $layer]
          if {$grid eq "NULL"} {
            fault "layer [$layer getName] of $name has no tracks"
            continue
          }
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set tracks [$grid getGridY]
          } else {
            set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            set tracks [$grid getGridX]
          }
          if {$centre ni $tracks} {
            lappend off_track "[[$iterm getMTerm] getName] on [$layer getName]"
          }
        }
      }
    }
    if {[llength $off_track]} {
      fault "[llength $off_track] pins of $name are off their tracks, such as [lindex $off_track 0]"
    }
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set other [[lindex $macros $j] getBBox]
      if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
        fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
      }
    }
  }
  puts "check: [llength $macros] macros judged"
}

# SUPPLIES
# Every supply net must be one connected grid, and every supply pin of every instance must be on a
# supply net. Buffers that repair adds after the grid is built are the usual offenders.
if {"supplies" in $checks} {
  set supplies {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      lappend supplies $net
    }
  }
  if {![llength $supplies]} {
    fault "no supply net"
  }
  foreach net $supplies {
    if {[catch {check_power_grid -net [$net getName] -error_file $out/grid_[$net getName].rpt} message]} {
      fault "supply net [$net getName] is not one connected grid: $message"
    }
  }

  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        if {$open_pins < 10} {
          fault "supply pin [[$iterm getMTerm] getName] of [$inst getName] is on no net"
        }
        incr open_pins
      }
    }
  }
  if {$open_pins > 10} {
    fault "[expr {$open_pins - 10}] more supply pins are on no net"
  }
  puts "check: [llength $supplies] supply nets judged"
}

# CONSTRAINTS
# The constraints stop on a query that matches nothing. Every endpoint must be timed, every register
# clocked, and every port delayed or bounded. Scan pins that the chains will connect later are excused.
if {"constraints" in $checks} {
  read_sdc $func_sdc
  check_setup -verbose > $out/check_setup.rpt

  set unstitched {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
        lappend unstitched [string map {\\ {}} [$inst getName]]/SI
      }
    }
  }

  dict for {heading names} [setup_findings $out/check_setup.rpt] {
    set left {}
    foreach name $names {
      if {[string match "*unconstrained endpoints*" $heading] && $name in $unstitched} {
        continue
      }
      if {[string match "*missing set_input_delay*" $heading]} {
        report_checks -from [get_ports $name] -format end > $out/bounded_port.rpt
        set report [open $out/bounded_port.rpt r]
        set bounded [expr {![string match "*No paths found*" [read $report]]}]
        close $report
        if {$bounded} {
          continue
        }
      }
      lappend left $name
    }
    if {[llength $left]} {
      fault "[string trimright $heading .] ([llength $left] not excused), such as [join [lrange $left 0 4] {, }]"
    }
  }
  file delete $out/bounded_port.rpt
  puts "check: constraints judged, [llength $unstitched] scan inputs wait for stitching"
}

if {$faults} {
  puts "check: $stage failed with $faults faults"
  exit 1
}
puts "check: $stage passed"
