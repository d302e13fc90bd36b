# Release 1.0 settings stand in until flow/2_0/settings.tcl exists.
set release_settings [file join [file dirname [info script]] settings.tcl]
if {![file exists $release_settings]} {
  set release_settings [file join [file dirname [info script]] .. settings.tcl]
}
source $release_settings

# SPARE CELLS
set spare_start_dir $build_dir/place
set spare_dir $build_dir/spares

# A group stands near each point of a grid over the core. The pitch is rounded so that whole columns
# and rows fill the core, and a logic cell is then at most half a pitch in x plus half a pitch in y
# from the nearest point.
set spare_pitch 20.0          ;# um, aimed at in x and y
set spare_reach_limit 22.0    ;# um, x gap plus y gap from any logic cell to its nearest group
set spare_macro_margin 1.0    ;# um, beyond the halo, for a point moved off an SRAM

# Group mix, all LVT
set spare_group {
  INVx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 3
  AO22x1_ASAP7_75t_L 2
  OA22x2_ASAP7_75t_L 1
  SDFHx1_ASAP7_75t_L 1
}

# The 35 inputs of a group are split over two tie cells, each under the fanout limit of 32 with room
# to spare.
set spare_tie TIELOx1_ASAP7_75t_L
set spare_ties 2
set spare_tie_loads 18        ;# most inputs on one tie

# A gated clock leaf counts as within reach of a spare flop up to this route distance.
set spare_leaf_reach 30.0     ;# um
