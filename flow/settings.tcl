# PATHS
set root [file normalize [file join [file dirname [info script]] ..]]
set top tpg_quadrant
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir $root/build/flow
}
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_dir $::env(PLATFORM_DIR)
} else {
  set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# VIEWS
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_vts {L SL R}
set macro_masters {fakeram_256x64 fakeram7_64x256}
set lib_dir $platform_dir/lib/NLDM
set corner_tags {slow SS typical TT fast FF}

proc read_views {corner} {
  global tech_lef cell_vts macro_masters lib_dir platform_dir corner_tags
  read_lef $tech_lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  set tag [dict get $corner_tags $corner]
  foreach vt $cell_vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }

  # The SRAMs have a typical view only, which serves every corner.
  foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
  }
}

# SYNTHESIS RESULT
set netlist $build_dir/synth/$top.v
set func_sdc $root/constraints/func.sdc

# FLOORPLAN
set site asap7sc7p5t
set core_utilization 52      ;# percent of the core for cells and macros at the first synthesis
set core_aspect 2.0          ;# core width over height
set frozen_cell_area 0       ;# cell area of the synthesis that fixes the outline, 0 until RTL freeze
set core_margin 2.16
set lane_channel 14.0
set north_opening 28.0
set lut_pair_gap 0.216       ;# between the backs of a LUT pair, for wide-metal spacing of their obstructions
set macro_halo 1.08          ;# rows cut back from every macro edge
set channel_density 70       ;# percent, most that the placer may fill in a lane channel
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set side_pin_layer M4
set north_pin_layer M5

# SCAN
set scan_enable_port scan_en

# POWER GRID
set bump_pitch 50.0
set bump_pad 16.0
set top_metal_rc {M8 8.4e-3 M9 8.9e-3}   ;# per um at the least width, as in the kit's extraction rules
set supply_voltage 0.7
set ir_limit_pct 3.0
set macro_power_mw {fakeram_256x64 2.5 fakeram7_64x256 4.0}
set ir_activity 0.2          ;# transitions per core period on every net, until a workload gives its own

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set clock_latency_estimate 300   ;# ps, ideal clocks before the tree
