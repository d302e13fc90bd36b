# PATHS
set root [file normalize [file join [file dirname [info script]] .. ..]]
set top tpg_quadrant
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir [file normalize $::env(FLOW_BUILD)]
} else {
  set build_dir $root/build/flow_2_0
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
set frozen_cell_area 5713.246 ;# um2, cell area of the synthesis at RTL freeze, which fixes the outline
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

# CLOCK TREE
# Every mode is timed at all three corners from the tree on, because capture hold misses at TT as
# well as at FF, and repair then sees setup at SS and hold at TT and FF at once.
set timing_corners {slow typical fast}
set shift_sdc $root/constraints/shift.sdc
set capture_sdc $root/constraints/capture.sdc
set clock_wire_layer M5
# Clock buffers are SLVT to keep the insertion delay within its budget. The pads that balance the
# branches are LVT, since they are there for their delay.
set tree_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set trunk_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_SL
set pad_buffer BUFx2_ASAP7_75t_L
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
set trunk_layers M6-M7
# The width tables of M6 and M7 allow 0.032 um and then 0.16 um, so a double-width wire is tapered
# back to the least width by the router. The trunk takes the next legal width instead, with the
# spacing that the tables ask of it, which is over twice the default.
set trunk_width 0.16
set trunk_spacing 0.072
set trunk_y 64.8             ;# um, middle of the band between the LUT rows
set trunk_drop_y 118.8       ;# um, root buffers just below the north pins
# Taps along the trunk, at the mouths of the lane channels, over the map and in the east area.
set trunk_taps {W0 9.4 W1 57.4 W2 105.5 C 126.8 E0 153.6 E1 177.4 E2 205.0 E3 232.0}
set balance_tolerance 8.0    ;# ps, least that a branch may be off the latest branch at SS, half a pad buffer if more
# The pad of about 20 ps leaves a branch up to 10 ps off the target, and routing keeps that order. The
# last pads of a branch then take the variant of the pad that brings it nearest the target.
set pad_variants {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R}
set trim_tolerance 2.0       ;# ps, a branch nearer the target than this keeps its pads
set repair_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
# Setup repair works only on ends under its margin, and on global routes the worst paths read 30 to
# 40 ps worse than on the tree stage's estimates, so without a margin the repair there stopped at once.
# With 35 ps the repaired global routes of run r17 read +54.9 ps at SS and the final extraction +70.0 ps
# on the crossing number's add, so the margin is set to reach the goal of +80 ps with that step in hand.
set setup_margin 70.0        ;# ps
set hold_margin 10.0         ;# ps, for repair on the tree stage's estimated wires
# The router's own extraction read the worst hold at FF 14 ps better than sign-off's extraction on
# the same routed design, mostly on scan hops between regional trees, and global routes read it
# about as the router does. Repair on global and detailed routes therefore aims that much further
# than the margin kept at sign-off.
set routed_hold_margin 22.0
set slvt_limit_pct 25.0

# The regional gates' enables must keep the slack of release 1.4 (+145.6 ps at SS), far above the
# setup margin, and the core reset's fanout to them was left with slow slews at +123.1 ps (r17). Repair
# therefore times them against a clock period shortened by this budget.
set enable_budget 90.0       ;# ps

proc budget_enables {} {
  global enable_budget
  set period [get_property [get_clocks clk_core] period]
  set pins [get_pins {u_gate_*.u_icg/ENA}]
  if {[llength $pins] != 15} {
    error "budget_enables: [llength $pins] regional gate enables found, 15 expected"
  }
  set_max_delay -to $pins [expr {$period - $enable_budget}]
  return [llength $pins]
}

# ROUTING AND FILL
# A gap takes fill of the threshold flavour of its neighbours, so every flavour gets its own.
set decap_cells {}
set filler_cells {}
foreach vt $cell_vts {
  foreach size {10 6 4 2 1} {
    lappend decap_cells DECAPx${size}_ASAP7_75t_$vt
  }
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

proc corner_libraries {corner} {
  global cell_vts macro_masters lib_dir corner_tags
  set tag [dict get $corner_tags $corner]
  set files {}
  foreach vt $cell_vts {
    foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_$release.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  return $files
}

proc read_corner_views {corners} {
  global tech_lef cell_vts macro_masters platform_dir
  define_corners {*}$corners
  read_lef $tech_lef
  foreach vt $cell_vts {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Mode func is timed at the corners of read_corner_views, whose scenes take the corners' names. Modes
# shift and capture get scenes of their own at the same corners, once the tree is built, so that their
# hold paths between the trees and from the lane inputs are repaired too.
proc read_test_modes {corners} {
  global shift_sdc capture_sdc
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

proc scene_summary {stage label} {
  set text {}
  foreach scene [sta::scenes] {
    lappend text [format "%s WNS %.1f ps TNS %.1f ps hold %.1f ps" [$scene name] \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
  puts "$stage: $label: [join $text {, }]"
}

# SPARE CELLS
# Spare instances are named spare_*. Their gates and tie cells carry dont_touch, and their flops are
# placed FIXED without it, because the tree builder stops on a dont_touch flop. Each layout stage
# records where every spare stands and what it is, and stops if a step changed one.
proc spare_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc spare_state {} {
  set state [dict create]
  foreach inst [spare_instances] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] $pins]
  }
  return $state
}

proc check_spares {stage before} {
  set after [spare_state]
  set changed {}
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      lappend changed "$name removed"
    } elseif {[dict get $after $name] ne $state} {
      lappend changed "$name changed"
    }
  }
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      lappend changed "$name added"
    }
  }
  if {[llength $changed]} {
    error "$stage: [llength $changed] spare cells changed, such as [join [lrange $changed 0 4] {, }]"
  }
  puts "$stage: [dict size $after] spare cells unchanged"
}

# Repair leaves a dont_touch net alone, so the nets of every spare are closed to it. The flops keep
# no dont_touch of their own, and their tied clock pins keep them off every timed path.
proc protect_spares {} {
  set nets [dict create]
  foreach inst [spare_instances] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        dict set nets [$net getName] 1
      }
    }
  }
  return [dict size $nets]
}
