// Configuration registers, crossing snapshot, status bits and SRAM access arbiter.
module config_regs (
  input  logic         clk,
  input  logic         clk_buffer,    // crossbar region clock
  input  logic         rst_core,
  input  logic         rst_config,
  input  logic         ring_req,
  input  logic [2:0]   req_op,
  input  logic [3:0]   req_lane,
  input  logic [7:0]   req_addr,
  input  logic [255:0] req_wdata,
  output logic         core_ack,
  output logic [1:0]   resp_status,
  output logic [31:0]  resp_rdata,
  output logic         core_in_reset,
  input  logic         snap_load,
  output logic [11:0]  cfg_mask,
  output logic [11:0]  cfg_crossing_offset,
  output logic         offset_decode,
  output logic         offset_load,
  input  logic         alignment_first,
  input  logic         twr_parity,
  output logic         crossing_set,
  output logic [11:0]  snap_mask,
  output logic         snap_page,
  output logic [29:0]  reg_wdata,
  output logic [11:0]  window_write,
  input  logic [287:0] window_value,  // lane l at [24l+23:24l]
  output logic [4:0]   tower_write,
  input  logic [2:0]   et_shift_value,
  input  logic [18:0]  thr_min_value,
  input  logic [18:0]  thr_prompt_value,
  input  logic [18:0]  thr_delayed_value,
  input  logic [23:0]  fractions_value,
  output logic         realign,
  input  logic         aligned,
  input  logic [11:0]  align_error_event,
  input  logic         phase_error_event,
  input  logic         link_in_reset,
  output logic         phase_error_sticky,
  output logic         align_error_any,
  input  logic [11:0]  lut_use_next,
  input  logic         map_use_next,
  output logic [11:0]  lut_grant,
  output logic         map_grant,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [255:0] ram_wdata,
  input  logic [767:0] lut_rdata,
  input  logic [255:0] map_rdata,
  output logic         buffer_enable
);

  localparam logic [31:0] ID_VALUE       = 32'h5450_4751;
  localparam logic [1:0]  STATUS_DONE    = 2'd0;
  localparam logic [1:0]  STATUS_PENDING = 2'd1;
  localparam logic [1:0]  STATUS_BUSY    = 2'd2;
  localparam logic [1:0]  STATUS_ERROR   = 2'd3;
  localparam logic [11:0] LAST_CROSSING  = 12'd3563;   // crossings of the orbit, less one

  // Status, the request decode and the pending access are cleared by either
  // reset. The acknowledge and the response of the handshake are not cleared by
  // the core reset (RESPONSE).
  logic rst_status;

  assign rst_status = rst_core | rst_config;

  // CONFIGURATION STORAGE
  // The windows live in the lanes and the tower settings in the tower
  // builder, on their regions' clocks. The mask, page and crossing offset are kept here.
  logic         page;
  logic [11:0]  lane_mask;
  logic [11:0]  crossing_offset;

  // STATUS AND READBACK
  logic [11:0]  align_error_sticky;
  logic         pending;
  logic [255:0] readback;

  // HANDSHAKE FROM THE RING
  logic req_seen;
  logic req_armed;                   // ring_req seen low since reset
  logic [1:0] sync_settled;
  logic decoded;
  logic start;
  logic perform;
  logic refuse;

  // The synchronizer keeps sampling ring_req through a core reset, so that the
  // handshake can finish or be refused while the core is in reset.
  sync_bit u_sync_req (
    .clk (clk),
    .rst (rst_config),
    .d   (ring_req),
    .q   (req_seen)
  );

  // The synchronizer reads low while it refills after a ring reset, so a low is
  // only believed once both stages hold real samples of ring_req.
  always_ff @(posedge clk) begin
    if (rst_config) begin
      sync_settled <= '0;
    end else begin
      sync_settled <= {sync_settled[0], 1'b1};
    end
  end

  // A request that is high when the core leaves its reset, and not yet
  // answered, was raised before or during the reset: it is refused with the
  // error status and never performed. Nothing is performed in either reset.
  assign start   = req_seen & req_armed & ~core_ack & ~decoded;
  assign perform = decoded & req_seen & ~rst_status;
  assign refuse  = sync_settled[1] & req_seen & ~req_armed & ~core_ack;

  // REQUEST DECODE
  // The request fields come straight from the ring domain. They are held since
  // before ring_req rose, so they are decoded here and registered once.
  logic        op_register;
  logic        op_lut;
  logic        op_map;
  logic        op_read;
  logic        address_base;
  logic        address_window;
  logic        address_readback;
  logic [11:0] lane_onehot;
  logic        address_known;
  logic        offset_range_error;
  logic        request_error;

  assign op_register      = req_op[2:1] == 2'b00;
  assign op_lut           = req_op[2:1] == 2'b01;
  assign op_map           = req_op[2:1] == 2'b10;
  assign op_read          = req_op[0];
  assign address_base     = req_addr <= 8'h09;
  assign address_window   = req_addr[7:4] == 4'h1 && req_addr[3:0] < 4'd12;
  assign address_readback = req_addr[7:3] == 5'b00100;
  assign address_known    = address_base | address_window | address_readback;

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      lane_onehot[l] = req_lane == 4'(l);
    end
  end

  // A crossing offset beyond the last crossing of the orbit is refused.
  assign offset_range_error = op_register & ~op_read & (req_addr == 8'h09) & (req_wdata[11:0] > LAST_CROSSING);

  assign request_error = (req_op[2:1] == 2'b11)
                       | (op_register & ~address_known)
                       | offset_range_error
                       | (op_lut & (req_lane > 4'd11))
                       | (op_map & (req_addr > 8'd63));

  logic        access_write;
  logic        access_read;
  logic        access_sram;
  logic        access_error;
  logic [9:0]  select_base;          // addresses 0x00 to 0x09
  logic [11:0] select_window;
  logic [7:0]  select_readback;
  logic [11:0] access_lut;
  logic        access_map;
  logic        access_sram_write;

  always_ff @(posedge clk) begin
    if (rst_status) begin
      access_write      <= 1'b0;
      access_read       <= 1'b0;
      access_sram       <= 1'b0;
      access_error      <= 1'b0;
      select_base       <= '0;
      select_window     <= '0;
      select_readback   <= '0;
      access_lut        <= '0;
      access_map        <= 1'b0;
      access_sram_write <= 1'b0;
    end else if (start) begin
      access_write      <= op_register & ~op_read & ~request_error;
      access_read       <= op_register & op_read & ~request_error;
      access_sram       <= (op_lut | op_map) & ~request_error;
      access_error      <= request_error;
      select_base       <= address_base ? 10'd1 << req_addr[3:0] : 10'd0;
      select_window     <= address_window ? 12'd1 << req_addr[3:0] : 12'd0;
      select_readback   <= address_readback ? 8'd1 << req_addr[2:0] : 8'd0;
      access_lut        <= op_lut ? lane_onehot : 12'd0;
      access_map        <= op_map;
      access_sram_write <= ~op_read;
    end
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (select_base[0]) read_value |= ID_VALUE;
    if (select_base[1]) read_value |= {31'd0, page};
    if (select_base[2]) read_value |= {20'd0, lane_mask};
    if (select_base[3]) read_value |= {4'd0, align_error_sticky, 12'd0, link_in_reset, phase_error_sticky, pending, aligned};
    if (select_base[4]) read_value |= {29'd0, et_shift_value};
    if (select_base[5]) read_value |= {13'd0, thr_min_value};
    if (select_base[6]) read_value |= {13'd0, thr_prompt_value};
    if (select_base[7]) read_value |= {13'd0, thr_delayed_value};
    if (select_base[8]) read_value |= {8'd0, fractions_value};
    if (select_base[9]) read_value |= {20'd0, crossing_offset};
    for (int l = 0; l < 12; l++) begin
      if (select_window[l]) read_value |= {2'd0, window_value[24*l+18 +: 6], 2'd0, window_value[24*l+12 +: 6], 2'd0, window_value[24*l+6 +: 6], 2'd0, window_value[24*l +: 6]};
    end
    for (int k = 0; k < 8; k++) begin
      if (select_readback[k]) read_value |= readback[32*k +: 32];
    end
  end

  // RESPONSE
  logic accept;

  assign accept = perform & access_sram & ~pending;

  always_ff @(posedge clk) begin
    if (rst_status) begin
      req_armed <= 1'b0;
      decoded   <= 1'b0;
    end else begin
      req_armed <= req_armed | (sync_settled[1] & ~req_seen);
      decoded   <= start;
    end
  end

  // Only the ring reset, which also clears the ring node, ends a handshake
  // here. Through a core reset core_ack stays high until the ring node has
  // dropped its request.
  always_ff @(posedge clk) begin
    if (rst_config) begin
      core_ack <= 1'b0;
    end else if (perform | refuse) begin
      core_ack <= 1'b1;
    end else if (~req_seen) begin
      core_ack <= 1'b0;
    end
  end

  // The response loads only at the edge that raises core_ack and has no reset,
  // so it holds while the ring node may still see core_ack high.
  always_ff @(posedge clk) begin
    if (perform) begin
      resp_rdata <= access_read ? read_value : 32'd0;
      if (access_error) begin
        resp_status <= STATUS_ERROR;
      end else if (access_sram && pending) begin
        resp_status <= STATUS_BUSY;
      end else if (access_sram) begin
        resp_status <= STATUS_PENDING;
      end else begin
        resp_status <= STATUS_DONE;
      end
    end else if (refuse) begin
      resp_rdata  <= '0;
      resp_status <= STATUS_ERROR;
    end
  end

  always_ff @(posedge clk) begin
    core_in_reset <= rst_core;
  end

  // REGISTER WRITE
  logic [29:0] write_data;
  logic        write_enable;

  assign write_data   = req_wdata[29:0];
  assign write_enable = perform & access_write;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      page            <= 1'b0;
      lane_mask       <= '0;
      crossing_offset <= '0;
    end else if (write_enable) begin
      if (select_base[1]) page            <= write_data[0];
      if (select_base[2]) lane_mask       <= write_data[11:0];
      if (select_base[9]) crossing_offset <= write_data[11:0];
    end
  end

  // CROSSING-NUMBER-SET FLAG
  // A write of the offset sets the flag only when its bit 12 names the alignment in force at TWR, so an
  // offset measured before a realign leaves it clear. The first framed crossing of an alignment wins
  // over a write at the same edge.
  always_ff @(posedge clk) begin
    if (rst_config) begin
      crossing_set <= 1'b0;
    end else if (alignment_first) begin
      crossing_set <= 1'b0;
    end else if (write_enable && select_base[9] && write_data[12] == twr_parity) begin
      crossing_set <= 1'b1;
    end
  end

  assign cfg_mask            = lane_mask;
  assign cfg_crossing_offset = crossing_offset;

  // OFFSET STROBES
  // The crossing number takes its sums one edge ahead, so it needs the decode edge of an offset write
  // as well as the edge that loads the register.
  assign offset_decode = start & op_register & ~op_read & (req_addr == 8'h09);
  assign offset_load   = write_enable & select_base[9];

  // SETTING STROBES
  // Registers in the lanes and the tower builder load at the edge after the
  // strobe is set, one edge later than those above. The write data comes
  // straight from the ring side, which holds it until its response has been
  // sent, long after that edge.
  always_ff @(posedge clk) begin
    if (rst_status) begin
      window_write <= '0;
      tower_write  <= '0;
    end else begin
      window_write <= select_window & {12{write_enable}};
      tower_write  <= select_base[8:4] & {5{write_enable}};
    end
  end

  assign reg_wdata = write_data;

  // CONTROL PULSES
  logic clear_errors;

  always_ff @(posedge clk) begin
    if (rst_status) begin
      realign      <= 1'b0;
      clear_errors <= 1'b0;
    end else begin
      realign      <= write_enable & select_base[1] & write_data[1];
      clear_errors <= write_enable & select_base[1] & write_data[2];
    end
  end

  // STICKY STATUS
  // An event in the same cycle as a clear sets the bit, so a clear never hides a new error.
  always_ff @(posedge clk) begin
    if (rst_status) begin
      phase_error_sticky <= 1'b0;
      align_error_sticky <= '0;
    end else begin
      phase_error_sticky <= phase_error_event | (phase_error_sticky & ~clear_errors);
      align_error_sticky <= align_error_event | (align_error_sticky & ~{12{clear_errors}});
    end
  end

  assign align_error_any = |align_error_sticky;

  // SNAPSHOT
  // A ring reset clears the registers above but not this copy, so the crossing in
  // flight keeps its mask and page and the cleared ones apply from the next boundary.
  always_ff @(posedge clk) begin
    if (rst_core) begin
      snap_mask <= '0;
      snap_page <= 1'b0;
    end else if (snap_load) begin
      snap_mask <= lane_mask;
      snap_page <= page;
    end
  end

  // SRAM ARBITER
  logic [11:0] target_lut;
  logic        target_map;
  logic        issued;                // grant given, waiting for the capture edge
  logic        capture;               // cycle after the granted edge
  logic        waiting;
  logic [11:0] lut_free;
  logic        map_free;

  assign waiting  = pending & ~issued;
  assign lut_free = target_lut & ~lut_use_next;
  assign map_free = target_map & ~map_use_next;

  always_ff @(posedge clk) begin
    if (rst_status) begin
      pending    <= 1'b0;
      issued     <= 1'b0;
      capture    <= 1'b0;
      lut_grant  <= '0;
      map_grant  <= 1'b0;
      target_lut <= '0;
      target_map <= 1'b0;
      ram_we     <= 1'b0;
    end else begin
      lut_grant <= waiting ? lut_free : 12'd0;
      map_grant <= waiting & map_free;
      capture   <= |lut_grant | map_grant;
      if (accept) begin
        pending    <= 1'b1;
        target_lut <= access_lut;
        target_map <= access_map;
        ram_we     <= access_sram_write;
      end else if (capture) begin
        pending <= 1'b0;
        issued  <= 1'b0;
      end else if (waiting && (|lut_free || map_free)) begin
        issued <= 1'b1;
      end
    end
  end

  // ACCESS BUFFER AND READBACK
  // These run on the crossbar clock, whose gate opens on buffer_enable for
  // each edge that loads or clears them.
  logic load_readback;

  assign load_readback = capture & ~ram_we;
  assign buffer_enable = accept | load_readback | clear_errors | rst_status;

  always_ff @(posedge clk_buffer) begin
    if (rst_config) begin
      ram_addr  <= '0;
      ram_wdata <= '0;
    end else if (accept) begin
      ram_addr  <= req_addr;
      ram_wdata <= req_wdata;
    end
  end

  logic [63:0] lut_word;

  always_comb begin
    lut_word = '0;
    for (int l = 0; l < 12; l++) begin
      lut_word |= lut_rdata[64*l +: 64] & {64{target_lut[l]}};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (rst_status) begin
      readback <= '0;
    end else if (load_readback) begin
      readback <= target_map ? map_rdata : {192'd0, lut_word};
    end else if (clear_errors) begin
      readback <= '0;
    end
  end

endmodule
