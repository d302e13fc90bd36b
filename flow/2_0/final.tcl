source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/final
file mkdir $out

read_corner_views $timing_corners
read_db $build_dir/route/$top.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
set_propagated_clock [all_clocks]
read_test_modes $timing_corners
source $platform_dir/setRC.tcl

set block [ord::get_db_block]
set faults {}
set spares_before [spare_state]

# FILL
# The rows were filled ahead of detailed routing. Gaps left by later edits take filler cells here.
filler_placement -prefix FILLER_FINAL_ $filler_cells
global_connect

# CHECKS
check_placement -verbose -report_file_name $out/placement.rpt
check_spares final $spares_before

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
detailed_route -check_only -output_drc $out/drc.rpt
set file [open $out/drc.rpt r]
set text [read $file]
close $file
set violations [regexp -all -line {^\s*violation type:} $text]
if {$violations || [string trim $text] ne ""} {
  lappend faults "[expr {max($violations, 1)}] routing violations, see $out/drc.rpt"
}

# OUTPUTS
write_db $out/$top.odb
write_def $out/$top.def
write_verilog -remove_cells [concat $decap_cells $filler_cells $tap_cell] $out/$top.v

if {[llength $faults]} {
  error "final: [join $faults {; }]"
}
puts "final: placement, grid, wiring, antennas and routing checks clean"
