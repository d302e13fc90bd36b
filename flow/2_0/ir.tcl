source [file join [file dirname [info script]] settings.tcl]
set stage $::env(IR_STAGE)
if {$stage ni {place final}} {
  error "ir: IR_STAGE must be place or final, not '$stage'"
}
set out $build_dir/ir_$stage
file mkdir $out
file delete $out/ir.rpt
foreach path [list $build_dir/$stage/$top.odb $build_dir/floorplan/geometry.tcl] {
  if {![file isfile $path]} {
    error "ir: $path is missing"
  }
}

read_views typical
read_db $build_dir/$stage/$top.odb
set ::clock_tree_built [expr {$stage eq "final"}]
read_sdc $func_sdc
source $platform_dir/setRC.tcl
source $build_dir/floorplan/geometry.tcl

# The platform gives M8 and M9 no resistance, and the drop analysis stops without one.
foreach {layer resistance} $top_metal_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance 0
}

# The final database is timed with its own extraction and its built tree.
if {$stage eq "final"} {
  if {![file isfile $build_dir/final/$top.spef]} {
    error "ir: $build_dir/final/$top.spef is missing"
  }
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/$top.spef
} else {
  estimate_parasitics -placement
}

# POWER
# Every SRAM draws its stated power. Every other net toggles at one rate, because activity propagated
# from the inputs piles up in the CRC and adder trees (256 mW of combinational power in the first run).
set_power_activity -global -activity $ir_activity
set block [ord::get_db_block]
set sram_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] / 1000.0}]
    incr sram_count
  }
}
tee -file $out/power.rpt -quiet {report_power}

# CLOCK NETWORKS
# Before the tree is built, each clock net is one wire from its root or gate to every sink, and all of
# its switching power sits in that one driver (0.6 mW in a clock gate). The drop analysis gives each
# driver its own internal and leakage power and spreads the switching power over the sinks, where the
# leaf buffers of the tree will be. The final database keeps the power of its own tree.
if {$stage eq "place"} {
  set scene [sta::cmd_scene]
  set own [dict create]
  set extra [dict create]
  foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
      set driver {}
      set sinks {}
      foreach pin [get_pins -of_objects $net] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
          set driver $cell
        } elseif {![dict exists $macro_power_mw [get_property $cell ref_name]]} {
          lappend sinks $cell
        }
      }
      if {$driver eq {} || [llength $sinks] == 0} {
        continue
      }
      lassign [sta::instance_power [sta::sta_to_db_inst $driver] $scene] internal switching leakage
      dict set own [get_full_name $driver] [expr {$internal + $leakage}]
      set share [expr {$switching / [llength $sinks]}]
      foreach sink $sinks {
        set name [get_full_name $sink]
        set before [expr {[dict exists $extra $name] ? [dict get $extra $name] : 0.0}]
        dict set extra $name [expr {$before + $share}]
      }
    }
  }
  foreach name [lsort -unique [concat [dict keys $own] [dict keys $extra]]] {
    if {[dict exists $own $name]} {
      set power [dict get $own $name]
    } else {
      set power [lindex [sta::instance_power [sta::sta_to_db_inst [get_cells $name]] $scene] 3]
    }
    if {[dict exists $extra $name]} {
      set power [expr {$power + [dict get $extra $name]}]
    }
    set_pdnsim_inst_power -inst $name -power $power
  }
  puts "ir: clock switching power of [dict size $own] unbuffered clock nets spread over [dict size $extra] sinks"
}

# BUMP SOURCES
# One source a bump, the size of its pad, on the M9 straps of its own net.
foreach net {VDD VSS} {
  set volts [expr {$net eq "VDD" ? $supply_voltage : 0.0}]
  set file [open $out/$net.vsrc w]
  foreach site $bump_sites {
    lassign $site name x y
    if {$name eq $net} {
      puts $file "$x, $y, $bump_pad, $volts"
    }
  }
  close $file
}

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set report $out/ir.rpt
set file [open $report w]
puts $file "Static drop on the $stage database at TT ($supply_voltage V), $sram_count SRAMs at their stated power, other"
puts $file "nets at $ir_activity transitions per core period, fed at the bump pads on M9. Limit $ir_limit_pct % of the supply per rail.\n"
close $file
set failed {}
foreach net {VDD VSS} {
  tee -variable text [list analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $out/$net.voltage.csv \
    -enable_em -em_outfile $out/$net.current.csv]
  set file [open $report a]
  puts $file $text
  close $file
  if {![regexp {Worstcase IR drop:\s+([-0-9.eE+]+)\s*V} $text -> drop]} {
    error "ir: no worst drop for $net in the analysis report"
  }
  set percent [expr {100.0 * $drop / $supply_voltage}]
  puts [format "ir: %s worst drop %.2f mV, %.2f %% of %.2f V" $net [expr {$drop * 1000}] $percent $supply_voltage]
  if {$percent > $ir_limit_pct} {
    lappend failed $net
  }
}
if {[llength $failed] > 0} {
  error "ir: drop over $ir_limit_pct % on $failed"
}
puts "ir: PASS, $stage database, report in $report"
