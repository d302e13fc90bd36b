source [file join [file dirname [info script]] settings.tcl]
set out $build_dir/floorplan
file mkdir $out

read_views slow
read_verilog $netlist
link_design $top

# GEOMETRY
set lef_args {}
foreach vt $cell_vts {
  lappend lef_args --lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  lappend lef_args --lef $platform_dir/lef/$macro.lef
}
puts [exec python3 $root/scripts/floorplan.py --netlist $netlist --top $top {*}$lef_args \
  --utilization $core_utilization --aspect $core_aspect --frozen-cell-area $frozen_cell_area \
  --margin $core_margin --channel $lane_channel --opening $north_opening --pair-gap $lut_pair_gap \
  --side-layer $side_pin_layer --north-layer $north_pin_layer \
  --bump-pitch $bump_pitch --bump-pad $bump_pad \
  --json $out/geometry.json --tcl $out/geometry.tcl]
source $out/geometry.tcl

# DIE, ROWS AND TRACKS
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/openRoad/make_tracks.tcl

# MACROS
# LUT instances are told apart by the lane number in their names. The map SRAM is the only one of its
# kind.
set slots [dict create]
foreach slot $macro_slots {
  dict set slots [lindex $slot 0] [lrange $slot 1 end]
}
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set key map
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp -nocase {lane[^0-9]*([0-9]+)} [$inst getName] -> lane]} {
      error "floorplan: no lane number in [$inst getName]"
    }
    set key lut[scan $lane %d]
  } else {
    continue
  }
  lassign [dict get $slots $key] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  dict unset slots $key
  incr placed
}
if {[dict size $slots] > 0} {
  error "floorplan: no instance for [dict keys $slots]"
}
puts "floorplan: $placed macros placed"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# CHANNELS
# The lane channels carry two pin edges of 139 pins each, so the placer may fill them only partly.
# The blockages stop short of the fixed end caps at both ends of the channel rows, which may sit one
# site further in than the halo.
set cap_width [expr {[[[ord::get_db] findMaster $tap_cell] getWidth] / double([$block getDbUnitsPerMicron])}]
set inset [expr {$macro_halo + 2 * $cap_width}]
foreach box $channel_boxes {
  lassign $box x1 y1 x2 y2
  create_blockage -region [list [expr {$x1 + $inset}] $y1 [expr {$x2 - $inset}] $y2] -max_density $channel_density
}

# PINS
foreach pin $pin_places {
  lassign $pin name layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

source [file join [file dirname [info script]] scan_swap.tcl]

write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v
