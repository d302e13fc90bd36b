// One quadrant of the hadron calorimeter trigger-primitive block.
module tpg_quadrant #(
  parameter int TOWERS_PER_CYCLE = 3
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_ring,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_ring_n,
  input  logic [191:0] lane_data,
  input  logic [11:0]  lane_mark,
  output logic [159:0] link_data,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int T = TOWERS_PER_CYCLE;

  // CLOCK ROOTS
  logic core_root;
  logic link_root;
  logic ring_root;

  clock_mux u_mux_core (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (core_root)
  );

  clock_mux u_mux_link (
    .clk_func (clk_link),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (link_root)
  );

  clock_mux u_mux_ring (
    .clk_func (clk_ring),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (ring_root)
  );

  // RESETS
  logic rst_core;
  logic rst_link;
  logic rst_ring;
  logic rst_config;

  reset_sync u_reset_core (
    .clk       (core_root),
    .rst_pin_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst       (rst_core)
  );

  reset_sync u_reset_link (
    .clk       (link_root),
    .rst_pin_n (rst_link_n),
    .scan_mode (scan_mode),
    .rst       (rst_link)
  );

  reset_sync u_reset_ring (
    .clk       (ring_root),
    .rst_pin_n (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (rst_ring)
  );

  reset_sync u_reset_ring_core (
    .clk       (core_root),
    .rst_pin_n (rst_ring_n),
    .scan_mode (scan_mode),
    .rst       (rst_config)
  );

  // CONTROL SIGNALS
  logic          snap_load;
  logic          aligned;
  logic [11:0]   align_error_event;
  logic          realign;
  logic [11:0]   cfg_mask;
  logic [11:0]   snap_mask;
  logic          snap_page;
  logic          phase_error_event;
  logic          phase_error_sticky;
  logic          align_error_any;
  logic          link_in_reset;

  logic [11:0]   lut_read;
  logic [11:0]   lut_use_next;
  logic [11:0]   lut_grant;
  logic          map_read;
  logic          map_use_next;
  logic          map_grant;
  logic [5:0]    map_addr;
  logic          ram_we;
  logic [7:0]    ram_addr;
  logic [255:0]  ram_wdata;
  logic [767:0]  lut_rdata;
  logic [255:0]  map_rdata;
  logic          buffer_enable;

  // SETTING WRITES AND READBACK
  logic [29:0]   reg_wdata;
  logic [11:0]   window_write;
  logic [287:0]  window_value;
  logic [4:0]    tower_write;
  logic [2:0]    et_shift_value;
  logic [18:0]   thr_min_value;
  logic [18:0]   thr_prompt_value;
  logic [18:0]   thr_delayed_value;
  logic [23:0]   fractions_value;

  logic          window_load;
  logic [11:0]   lin_valid;
  logic          lin_first;
  logic          xb2_first;
  logic          twr_first;
  logic          twr_valid;
  logic          twr_framed;
  logic          twr_page;
  logic          twr_list_valid;
  logic [4:0]    twr_slot;
  logic [11:0]   twr_crossing;
  logic [11:0]   cfg_crossing_offset;
  logic          offset_decode;
  logic          offset_load;
  logic          crossing_set;
  logic          alignment_first;
  logic          twr_parity;
  logic          twr_crossing_set;

  logic [11:0]   enable_lane;
  logic          enable_crossbar;
  logic          enable_tower;
  logic          enable_sorter;

  // RING HANDSHAKE
  logic          ring_req;
  logic [2:0]    req_op;
  logic [3:0]    req_lane;
  logic [7:0]    req_addr;
  logic [255:0]  req_wdata;
  logic          core_ack;
  logic [1:0]    resp_status;
  logic [31:0]   resp_rdata;
  logic          core_in_reset;

  // REGIONAL CLOCK GATES
  logic [11:0]   lane_clk;
  logic          crossbar_clk;
  logic          tower_clk;
  logic          sorter_clk;

  logic [11:0]   lane_gate_enable;
  logic          crossbar_gate_enable;
  logic          tower_gate_enable;

  assign lane_gate_enable     = enable_lane | lut_grant | window_write | {12{rst_core | rst_config}};
  assign crossbar_gate_enable = enable_crossbar | map_grant | buffer_enable | rst_core;
  assign tower_gate_enable    = enable_tower | (|tower_write) | rst_core | rst_config;

  clock_gate u_gate_lane [11:0] (
    .clk         (core_root),
    .enable      (lane_gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  clock_gate u_gate_crossbar (
    .clk         (core_root),
    .enable      (crossbar_gate_enable),
    .test_enable (scan_en),
    .gclk        (crossbar_clk)
  );

  clock_gate u_gate_tower (
    .clk         (core_root),
    .enable      (tower_gate_enable),
    .test_enable (scan_en),
    .gclk        (tower_clk)
  );

  clock_gate u_gate_sorter (
    .clk         (core_root),
    .enable      (enable_sorter | rst_core),
    .test_enable (scan_en),
    .gclk        (sorter_clk)
  );

  // LANES
  logic [12*18-1:0] lin_word;

  for (genvar l = 0; l < 12; l++) begin : g_lane
    lane_linearizer u_lane (
      .clk          (lane_clk[l]),
      .rst          (rst_core),
      .rst_config   (rst_config),
      .lane_in      (lane_data[16*l +: 16]),
      .lut_read     (lut_read[l]),
      .ram_grant    (lut_grant[l]),
      .ram_we       (ram_we),
      .ram_addr     (ram_addr),
      .ram_wdata    (ram_wdata[63:0]),
      .lut_rdata    (lut_rdata[64*l +: 64]),
      .window_write (window_write[l]),
      .window_wdata ({reg_wdata[29:24], reg_wdata[21:16], reg_wdata[13:8], reg_wdata[5:0]}),
      .window_value (window_value[24*l +: 24]),
      .window_load  (window_load),
      .lin_word     (lin_word[18*l +: 18])
    );
  end

  // SLOT CONTROL
  slot_control u_slot_control (
    .clk               (core_root),
    .rst               (rst_core),
    .rst_config        (rst_config),
    .lane_mark         (lane_mark),
    .cfg_mask          (cfg_mask),
    .snap_mask         (snap_mask),
    .snap_page         (snap_page),
    .realign           (realign),
    .crossing_offset   (cfg_crossing_offset),
    .offset_decode     (offset_decode),
    .offset_load       (offset_load),
    .offset_write      (reg_wdata[11:0]),
    .crossing_set      (crossing_set),
    .snap_load         (snap_load),
    .aligned           (aligned),
    .align_error_event (align_error_event),
    .lut_read          (lut_read),
    .lut_use_next      (lut_use_next),
    .window_load       (window_load),
    .enable_lane       (enable_lane),
    .lin_valid         (lin_valid),
    .lin_first         (lin_first),
    .map_read          (map_read),
    .map_use_next      (map_use_next),
    .map_addr          (map_addr),
    .enable_crossbar   (enable_crossbar),
    .xb2_first         (xb2_first),
    .enable_tower      (enable_tower),
    .twr_first         (twr_first),
    .twr_valid         (twr_valid),
    .twr_framed        (twr_framed),
    .twr_page          (twr_page),
    .twr_list_valid    (twr_list_valid),
    .twr_slot          (twr_slot),
    .twr_crossing      (twr_crossing),
    .alignment_first   (alignment_first),
    .twr_parity        (twr_parity),
    .twr_crossing_set  (twr_crossing_set),
    .enable_sorter     (enable_sorter)
  );

  // CROSSBAR
  logic [8*T*18-1:0] xb_word;
  logic [3*T-1:0]    xb_first_deep;
  logic [T-1:0]      xb_enable;

  geometry_crossbar #(
    .TOWERS_PER_CYCLE (T)
  ) u_crossbar (
    .clk           (crossbar_clk),
    .rst           (rst_core),
    .lin_word      (lin_word),
    .lin_valid     (lin_valid),
    .lin_first     (lin_first),
    .map_read      (map_read),
    .map_addr      (map_addr),
    .map_grant     (map_grant),
    .ram_we        (ram_we),
    .ram_addr      (ram_addr),
    .ram_wdata     (ram_wdata),
    .map_rdata     (map_rdata),
    .xb_word       (xb_word),
    .xb_first_deep (xb_first_deep),
    .xb_enable     (xb_enable)
  );

  // TOWER BUILDER
  logic [16*T-1:0] twr;

  tower_builder #(
    .TOWERS_PER_CYCLE (T)
  ) u_tower (
    .clk               (tower_clk),
    .rst               (rst_core),
    .rst_config        (rst_config),
    .xb_word           (xb_word),
    .xb_first_deep     (xb_first_deep),
    .xb_enable         (xb_enable),
    .xb2_first         (xb2_first),
    .tower_write       (tower_write),
    .reg_wdata         (reg_wdata[23:0]),
    .et_shift_value    (et_shift_value),
    .thr_min_value     (thr_min_value),
    .thr_prompt_value  (thr_prompt_value),
    .thr_delayed_value (thr_delayed_value),
    .fractions_value   (fractions_value),
    .twr               (twr)
  );

  // SORTER
  logic [24*23-1:0] done_list;

  tower_sorter #(
    .TOWERS_PER_CYCLE (T)
  ) u_sorter (
    .clk       (sorter_clk),
    .rst       (rst_core),
    .twr       (twr),
    .twr_valid (twr_valid),
    .twr_first (twr_first),
    .twr_slot  (twr_slot),
    .done_list (done_list)
  );

  // FRAMER
  link_framer u_framer (
    .clk_core           (core_root),
    .rst_core           (rst_core),
    .clk_link           (link_root),
    .rst_link           (rst_link),
    .twr                (twr),
    .twr_first          (twr_first),
    .twr_valid          (twr_valid),
    .twr_framed         (twr_framed),
    .twr_page           (twr_page),
    .twr_list_valid     (twr_list_valid),
    .twr_slot           (twr_slot),
    .twr_crossing       (twr_crossing),
    .twr_crossing_set   (twr_crossing_set),
    .twr_parity         (twr_parity),
    .done_list          (done_list),
    .phase_error_sticky (phase_error_sticky),
    .align_error_any    (align_error_any),
    .phase_error_event  (phase_error_event),
    .link_in_reset      (link_in_reset),
    .link_data          (link_data)
  );

  // CONFIGURATION RING
  ring_node u_ring (
    .clk            (ring_root),
    .rst            (rst_ring),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_req       (ring_req),
    .req_op         (req_op),
    .req_lane       (req_lane),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .core_ack       (core_ack),
    .resp_status    (resp_status),
    .resp_rdata     (resp_rdata),
    .core_in_reset  (core_in_reset)
  );

  config_regs u_config (
    .clk                (core_root),
    .clk_buffer         (crossbar_clk),
    .rst_core           (rst_core),
    .rst_config         (rst_config),
    .ring_req           (ring_req),
    .req_op             (req_op),
    .req_lane           (req_lane),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .core_ack           (core_ack),
    .resp_status        (resp_status),
    .resp_rdata         (resp_rdata),
    .core_in_reset      (core_in_reset),
    .snap_load          (snap_load),
    .cfg_mask           (cfg_mask),
    .cfg_crossing_offset (cfg_crossing_offset),
    .offset_decode      (offset_decode),
    .offset_load        (offset_load),
    .alignment_first    (alignment_first),
    .twr_parity         (twr_parity),
    .crossing_set       (crossing_set),
    .snap_mask          (snap_mask),
    .snap_page          (snap_page),
    .reg_wdata          (reg_wdata),
    .window_write       (window_write),
    .window_value       (window_value),
    .tower_write        (tower_write),
    .et_shift_value     (et_shift_value),
    .thr_min_value      (thr_min_value),
    .thr_prompt_value   (thr_prompt_value),
    .thr_delayed_value  (thr_delayed_value),
    .fractions_value    (fractions_value),
    .realign            (realign),
    .aligned            (aligned),
    .align_error_event  (align_error_event),
    .phase_error_event  (phase_error_event),
    .link_in_reset      (link_in_reset),
    .phase_error_sticky (phase_error_sticky),
    .align_error_any    (align_error_any),
    .lut_use_next       (lut_use_next),
    .map_use_next       (map_use_next),
    .lut_grant          (lut_grant),
    .map_grant          (map_grant),
    .ram_we             (ram_we),
    .ram_addr           (ram_addr),
    .ram_wdata          (ram_wdata),
    .lut_rdata          (lut_rdata),
    .map_rdata          (map_rdata),
    .buffer_enable      (buffer_enable)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

endmodule
