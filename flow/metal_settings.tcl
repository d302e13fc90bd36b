source [file join [file dirname [info script]] spare_settings.tcl]

# METAL-ONLY ECO OF RELEASE 1.4
# The ECO starts from the release 1.3 database and its sign-off parasitics, and builds the header's
# alignment parity and crossing-number-set flag from the spare cells of that release.
set start_dir $build_dir/spare_eco
set eco_dir $build_dir/metal_eco
set spare_list $start_dir/spares.csv
set start_chains_file $eco_dir/start_chains.tcl
set eco_prefix eco14_

# SIGNALS OF THE START DATABASE
# Each is a register's QN net, the output of an inverter on such a net, a register's data net, or a net
# by name where synthesis merged the term into other logic. Equivalence with the patched RTL proves
# every polarity.
set metal_signals {
  crossing_first_n  {qn u_slot_control.first[9]}
  crossing_first    {inv u_slot_control.first[9]}
  restart_in        {net eco12__17774_}
  config_clear      {net eco12__09338_}
  offset_load_or_clear {net eco12__11112_}
  write_data_12     {inv u_ring.data[12]}
  core_release_twr  {net net3935}
  core_release_framer {net net3900}
  word_0_n          {net _14044_}
  header_25         {d u_framer.upper_q[25]}
  header_26         {d u_framer.upper_q[26]}
}

# What each named net is, checked against its driver before anything changes.
set metal_net_drivers {
  eco12__17774_ {INVx* {restart_in through an inverter on its QN}}
  eco12__09338_ {AND2x* {ring reset clear of the configuration registers, scan_mode released}}
  eco12__11112_ {INVx* {load enable of CROSSING_OFFSET, or the ring reset clear}}
  net3935       {INVx* {core reset released, in the slot control}}
  net3900       {BUFx* {core reset released, beside the framer}}
  _14044_       {OR3x* {word_next of the framer not 0, from twr_slot[4:1]}}
}

# CHANGE
# Each cluster takes the nearest free spare group to its anchor register. A cell is a spare kind, the
# RTL register or gate that it builds, its input pins and the signal on its output. A flop's clock,
# scan enable and scan input are made by the stage.
set metal_clusters {
  parity {
    anchor u_slot_control.first[9]
    cells {
      {and2 u_slot_control.alignment_first {A crossing_first B restart_in} alignment_first}
      {xor2 {u_slot_control.twr_parity toggle} {A parity_n B alignment_first} parity_toggle_n}
      {nor2 {u_slot_control.twr_parity next state} {A config_clear B parity_toggle_n} parity_next}
      {sdfh u_slot_control.twr_parity {D parity_next} parity_n}
      {inv {u_slot_control.twr_parity scan polarity} {A parity_n} parity}
    }
  }
  flag {
    anchor u_config.crossing_offset[0]
    cells {
      {xor2 {u_config.crossing_set parity match} {A write_data_12 B parity_n} parity_match}
      {nand2 {u_config.crossing_set set} {A offset_load_or_clear B parity_match} flag_set_n}
      {nand2 {u_config.crossing_set set or hold} {A flag_n B flag_set_n} flag_set_or_hold}
      {nor2 {u_config.crossing_set clear} {A config_clear B alignment_first} flag_clear_n}
      {and2 {u_config.crossing_set next state} {A flag_clear_n B flag_set_or_hold} flag_next}
      {sdfh u_config.crossing_set {D flag_next} flag_n}
      {inv {u_config.crossing_set scan polarity} {A flag_n} flag}
    }
  }
  flag_copy {
    anchor u_slot_control.twr_first
    cells {
      {nor2 {u_slot_control.twr_crossing_set taken value} {A flag_n B restart_in} flag_taken}
      {inv {u_slot_control.twr_crossing_set hold value} {A flag_copy_n} flag_copy}
      {oa22 {u_slot_control.twr_crossing_set select} {A1 crossing_first_n A2 flag_taken B1 crossing_first B2 flag_copy} flag_copy_select}
      {and2 {u_slot_control.twr_crossing_set next state} {A core_release_twr B flag_copy_select} flag_copy_next}
      {sdfh u_slot_control.twr_crossing_set {D flag_copy_next} flag_copy_n}
    }
  }
  header {
    anchor u_framer.upper_q[25]
    cells {
      {nor2 {u_framer.upper_q[25] word 0 term} {A word_0_n B flag_copy_n} header_25_term}
      {ao22 {u_framer.upper_q[25] data} {A1 header_25_term A2 core_release_framer B1 header_25 B2 header_25} header_25_next}
      {nor2 {u_framer.upper_q[26] word 0 term} {A word_0_n B parity_n} header_26_term}
      {ao22 {u_framer.upper_q[26] data} {A1 header_26_term A2 core_release_framer B1 header_26 B2 header_26} header_26_next}
    }
  }
}

# Registers whose data pin moves to a new signal.
set metal_data_pins {
  u_framer.upper_q[25] header_25_next
  u_framer.upper_q[26] header_26_next
}

# A tapped net may not pass the fanout limit of the constraints.
set metal_fanout_limit 32
