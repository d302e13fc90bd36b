source [file join [file dirname [info script]] function_settings.tcl]

# SPARE CELLS OF RELEASE 1.3
# The ECO starts from the release 1.2 database and its sign-off parasitics.
set start_dir $build_dir/function_eco
set eco_dir $build_dir/spare_eco

# A group stands at each point of a grid over the core. The pitch is rounded so that whole columns and
# rows fill the core, and a logic cell is then at most half a pitch in x plus half a pitch in y from
# the nearest point.
set spare_pitch 20.0          ;# um, aimed at in x and y
set spare_reach_limit 22.0    ;# um, x gap plus y gap from any logic cell to its nearest group
set spare_macro_margin 1.0    ;# um, beyond the halo, for a point moved off an SRAM

# Every group holds the same LVT cells, and one tie cell holds all their inputs low.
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
set spare_tie TIELOx1_ASAP7_75t_L

# A clock leaf counts as within reach of a spare flop up to this route distance.
set spare_leaf_reach 30.0     ;# um

# The sizing case of the spares: the units that a header flag would join.
set spare_case_units {u_config u_slot_control u_framer.upper_q}
