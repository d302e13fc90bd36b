source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/pdn
file mkdir $out

read_views slow
read_db $build_dir/floorplan/$top.odb
source $build_dir/floorplan/geometry.tcl

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# VDD and VSS alternate every 2.7 um on M5, M6, M8 and M9, and every M8 strap lies over the M6 strap of
# its own net. Thin M7 straps join M6 to M8 every 1.28 um of each net. Landings of single stacked cuts
# on M7 are only 32 nm tall, under the 44 nm that the rule deck asks of M7 shapes (M7.W.5), while a
# minimum-width strap takes one track in twenty and carries its cuts along its length. The straps run
# to the die edge, because one that ends at its last cut leaves that cut without M7 beyond it (V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.032 -pitch 1.28 -spacing 0.608 -offset 0.624 -extend_to_boundary
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 5.4 -offset 0.344
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro. The core's M5 straps run over them and take vias.
define_pdn_grid -name sram -macro -default -voltage_domains CORE -halo 1.0
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# BUMP PADS
# Each bump is modelled by its pad: the M9 straps of the bump's own net under the pad outline become
# pins of that net, so the grid is fed there and nowhere else.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m9 [$tech findLayer M9]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set term [$block findBTerm $name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $name]
  }
  $term setIoType INOUT
  $term setSigType [$net getSigType]
  $term setSpecial
  dict set supply_terms $name $term
}

set pad_count [dict create VDD 0 VSS 0]
foreach site $bump_sites {
  lassign $site name x y
  set half [expr {$bump_pad / 2.0}]
  set pad_box [list [expr {round(($x - $half) * $dbu)}] [expr {round(($y - $half) * $dbu)}] \
                    [expr {round(($x + $half) * $dbu)}] [expr {round(($y + $half) * $dbu)}]]
  set net [$block findNet $name]
  set pieces 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9} {
        continue
      }
      set x1 [expr {max([$box xMin], [lindex $pad_box 0])}]
      set y1 [expr {max([$box yMin], [lindex $pad_box 1])}]
      set x2 [expr {min([$box xMax], [lindex $pad_box 2])}]
      set y2 [expr {min([$box yMax], [lindex $pad_box 3])}]
      if {$x1 >= $x2 || $y1 >= $y2} {
        continue
      }
      set pin [odb::dbBPin_create [dict get $supply_terms $name]]
      odb::dbBox_create $pin $m9 $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      incr pieces
    }
  }
  if {$pieces == 0} {
    error "pdn: no $name strap under the bump at ($x, $y)"
  }
  dict incr pad_count $name
}
puts "pdn: [dict get $pad_count VDD] VDD and [dict get $pad_count VSS] VSS bump pads on M9"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
