// Slot counter, marker alignment, crossing flags and regional gate enables.
module slot_control (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_config,
  input  logic [11:0] lane_mark,
  input  logic [11:0] cfg_mask,
  input  logic [11:0] snap_mask,
  input  logic        snap_page,
  input  logic        realign,
  input  logic [11:0] crossing_offset,
  input  logic        offset_decode,  // a write of the offset is decoded at this edge
  input  logic        offset_load,    // the offset register loads at this edge
  input  logic [11:0] offset_write,
  input  logic        crossing_set,
  output logic        snap_load,
  output logic        aligned,
  output logic [11:0] align_error_event,
  output logic [11:0] lut_read,
  output logic [11:0] lut_use_next,
  output logic        window_load,
  output logic [11:0] enable_lane,
  output logic [11:0] lin_valid,
  output logic        lin_first,
  output logic        map_read,
  output logic        map_use_next,
  output logic [5:0]  map_addr,
  output logic        enable_crossbar,
  output logic        xb2_first,
  output logic        enable_tower,
  output logic        twr_first,
  output logic        twr_valid,
  output logic        twr_framed,
  output logic        twr_page,
  output logic        twr_list_valid,
  output logic [4:0]  twr_slot,
  output logic [11:0] twr_crossing,
  output logic        alignment_first,
  output logic        twr_parity,
  output logic        twr_crossing_set,
  output logic        enable_sorter
);

  localparam int SEARCH_DEPTH = 14;   // candidate slot 27 lies this many cycles back
  localparam int SEARCH_SPAN  = 28;   // markers counted over this many cycles
  localparam logic [11:0] LAST_CROSSING = 12'd3563;   // crossings of the orbit, less one

  // MARKER INPUT
  logic [11:0] mark_q;                // first flop of lane_mark, crossing flag of each lane
  logic [11:0] mask_q;                // mask in force while the marker was on the pins
  logic        realign_q;
  logic [11:0] marker;

  always_ff @(posedge clk) begin
    if (rst) begin
      mark_q    <= '0;
      mask_q    <= '0;
      realign_q <= 1'b0;
    end else begin
      mark_q    <= lane_mark;
      mask_q    <= cfg_mask;
      realign_q <= realign;
    end
  end

  // The marker of the cycle that carried the realign write is not part of the new search.
  assign marker = mark_q & ~mask_q & {12{~realign_q}};

  // ALIGNMENT SEARCH
  logic [11:0] history [SEARCH_DEPTH];
  logic [4:0]  fresh [12];            // nonzero while the last marker is inside the span
  logic [11:0] agree;
  logic [11:0] recent;
  logic [3:0]  agree_count;
  logic [3:0]  recent_count;
  logic        align_now;

  always_ff @(posedge clk) begin
    if (rst || realign) begin
      for (int k = 0; k < SEARCH_DEPTH; k++) begin
        history[k] <= '0;
      end
    end else begin
      history[0] <= marker;
      for (int k = 1; k < SEARCH_DEPTH; k++) begin
        history[k] <= history[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 12; l++) begin
      if (rst || realign) begin
        fresh[l] <= '0;
      end else if (marker[l]) begin
        fresh[l] <= 5'(SEARCH_SPAN - 1);
      end else if (fresh[l] != 5'd0) begin
        fresh[l] <= fresh[l] - 5'd1;
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 12; l++) begin
      recent[l] = marker[l] | (fresh[l] != 5'd0);
    end
  end

  assign agree = history[SEARCH_DEPTH-1];

  always_comb begin
    agree_count  = '0;
    recent_count = '0;
    for (int l = 0; l < 12; l++) begin
      agree_count  = agree_count + 4'(agree[l]);
      recent_count = recent_count + 4'(recent[l]);
    end
  end

  // The counts are registered before the compare, so the vote on candidate t0 lands in cycle t0+16.
  // Counts taken in the cycle of a realign write still hold the old markers and are dropped.
  logic [3:0] agree_votes;
  logic [3:0] recent_votes;

  always_ff @(posedge clk) begin
    if (rst || realign) begin
      agree_votes  <= '0;
      recent_votes <= '0;
    end else begin
      agree_votes  <= agree_count;
      recent_votes <= recent_count;
    end
  end

  assign align_now = ~aligned & ~realign & (agree_votes != 4'd0) & ({agree_votes, 1'b0} >= {1'b0, recent_votes});

  // PIN SLOT COUNTER
  logic [4:0] slot_pin;               // slot on the lane pins in this cycle
  logic       boundary;               // slot_pin is 0
  logic       start;                  // cycle c0 of an aligned crossing
  logic       last_data;              // the crossing at the last boundary carried data
  logic       restart_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned <= 1'b0;
    end else if (realign) begin
      aligned <= 1'b0;
    end else if (align_now) begin
      aligned <= 1'b1;
    end
  end

  // On alignment the candidate cycle was slot 27 sixteen cycles ago, so the next cycle is slot 16.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_pin <= '0;
      boundary <= 1'b0;
    end else if (align_now) begin
      slot_pin <= 5'd16;
      boundary <= 1'b0;
    end else if (slot_pin == 5'd27) begin
      slot_pin <= '0;
      boundary <= 1'b1;
    end else begin
      slot_pin <= slot_pin + 5'd1;
      boundary <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      start     <= 1'b0;
      snap_load <= 1'b0;
    end else begin
      start     <= aligned & ~realign & (slot_pin == 5'd27);
      snap_load <= aligned & ~realign & (slot_pin == 5'd26);
    end
  end

  assign window_load = start;

  // ALIGNMENT ERRORS
  always_ff @(posedge clk) begin
    if (rst) begin
      align_error_event <= '0;
    end else begin
      align_error_event <= marker & {12{(aligned & ~boundary) | align_now}};
    end
  end

  // IN STAGE FLAGS
  logic [11:0] lane_start;
  logic [11:0] lane_in;
  logic [11:0] lane_lut;
  logic        data_in;
  logic [4:0]  slot_in;
  logic        page_in;
  logic        list_valid_in;
  logic        restart_in;
  logic        slot_in_last;

  assign lane_start   = mark_q & ~snap_mask & {12{start}};
  assign slot_in_last = slot_in == 5'd27;

  always_comb begin
    if (start) begin
      lut_use_next = lane_start;
    end else if (slot_in_last) begin
      lut_use_next = '0;
    end else begin
      lut_use_next = lane_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start || slot_in_last) begin
      slot_in <= '0;
    end else begin
      slot_in <= slot_in + 5'd1;
    end
  end

  // The IN stage keeps its own slot count, so a crossing in flight ends whole even if a new alignment moves slot_pin.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_in <= '0;
      data_in <= 1'b0;
    end else if (start) begin
      lane_in <= lane_start;
      data_in <= |lane_start;
    end else if (slot_in_last) begin
      lane_in <= '0;
      data_in <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      page_in       <= 1'b0;
      list_valid_in <= 1'b0;
      restart_in    <= 1'b0;
    end else if (start) begin
      page_in       <= snap_page;
      list_valid_in <= last_data;
      restart_in    <= restart_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || align_now) begin
      last_data <= 1'b0;
    end else if (boundary) begin
      last_data <= |lane_start;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_pending <= 1'b0;
    end else if (align_now) begin
      restart_pending <= 1'b1;
    end else if (start) begin
      restart_pending <= 1'b0;
    end
  end

  assign lut_read     = lane_in;
  assign map_use_next = data_in;

  // LUT AND LIN STAGE FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_lut  <= '0;
      lin_valid <= '0;
      map_addr  <= '0;
    end else begin
      lane_lut  <= lane_in;
      lin_valid <= lane_lut;
      map_addr  <= {page_in, slot_in};
    end
  end

  // CROSSING PIPELINE
  // first[k] marks cycle c0+k+1 of a framed crossing, busy[k] the cycles c0+k+2 to c0+k+29 of a data crossing.
  logic [9:0]  first;
  logic [10:0] busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= '0;
      busy  <= '0;
    end else begin
      first <= {first[8:0], start};
      busy  <= {busy[9:0], data_in};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_first <= 1'b0;
      xb2_first <= 1'b0;
    end else begin
      lin_first <= first[1];
      xb2_first <= first[4] & data_in;
    end
  end

  // TWR STAGE
  // The crossing count runs from 0 at the first framed crossing after alignment to the last crossing of
  // the orbit and then 0 again. The frame carries the count plus the crossing offset, modulo the orbit,
  // with the offset as it stands at the edge that takes slot 0. twr_count holds the count of the next
  // framed crossing.
  logic        crossing_first;
  logic [11:0] twr_count;
  logic [11:0] count_this;
  logic [11:0] count_after;
  logic [11:0] number_count;          // count_this, one edge late
  logic [11:0] offset_sum;            // number_count plus the offset register
  logic [11:0] write_sum;             // number_count plus the offset being written
  logic        offset_loaded;         // the offset register loaded at the last edge
  logic        offset_cleared;        // the ring reset cleared it at the last edge
  logic [11:0] number_next;

  function automatic logic [11:0] orbit_add(input logic [11:0] count, input logic [11:0] offset);
    logic [12:0] sum;
    logic [13:0] less;
    sum  = {1'b0, count} + {1'b0, offset};
    less = {2'b00, count} + {2'b00, offset} - {2'b00, LAST_CROSSING + 12'd1};
    return less[13] ? sum[11:0] : less[11:0];
  endfunction

  assign crossing_first = first[9];

  always_comb begin
    count_this  = restart_in ? 12'd0 : twr_count;
    count_after = count_this == LAST_CROSSING ? 12'd0 : count_this + 12'd1;
  end

  // NUMBER OPERANDS
  // The sums are taken one edge ahead, from registers alone. count_this holds still for the ten edges
  // before slot 0, so number_count equals it there. offset_sum misses an offset that changed at the
  // last edge, so after a load the number takes write_sum and after a clear the bare count, with the
  // clear first as in the offset register. The ring holds the write data from before the request is
  // decoded, so write_sum taken at the decode edge matches the value loaded one edge later.
  always_ff @(posedge clk) begin
    number_count   <= count_this;
    offset_sum     <= orbit_add(number_count, crossing_offset);
    offset_loaded  <= offset_load;
    offset_cleared <= rst_config;
  end

  always_ff @(posedge clk) begin
    if (offset_decode) begin
      write_sum <= orbit_add(number_count, offset_write);
    end
  end

  always_comb begin
    if (offset_cleared) begin
      number_next = number_count;
    end else if (offset_loaded) begin
      number_next = write_sum;
    end else begin
      number_next = offset_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twr_first      <= 1'b0;
      twr_slot       <= '0;
      twr_framed     <= 1'b0;
      twr_page       <= 1'b0;
      twr_list_valid <= 1'b0;
      twr_count      <= '0;
      twr_crossing   <= '0;
    end else if (crossing_first) begin
      twr_first      <= 1'b1;
      twr_slot       <= '0;
      twr_framed     <= 1'b1;
      twr_page       <= page_in;
      twr_list_valid <= list_valid_in;
      twr_count      <= count_after;
      twr_crossing   <= number_next;
    end else begin
      twr_first <= 1'b0;
      if (twr_slot == 5'd27) begin
        twr_slot   <= '0;
        twr_framed <= 1'b0;
      end else begin
        twr_slot <= twr_slot + 5'd1;
      end
    end
  end

  // ALIGNMENT PARITY AND CROSSING-NUMBER-SET FLAG
  // The parity has only the ring reset's clear, so it survives a core reset and the realign after it
  // changes it. The flag copy is taken with the number, and the first framed crossing always carries 0.
  assign alignment_first = crossing_first & restart_in;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      twr_parity <= 1'b0;
    end else if (alignment_first) begin
      twr_parity <= ~twr_parity;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      twr_crossing_set <= 1'b0;
    end else if (crossing_first) begin
      twr_crossing_set <= crossing_set & ~restart_in;
    end
  end

  assign map_read  = busy[0];
  assign twr_valid = busy[9];

  // GATE ENABLES
  assign enable_lane     = lane_start | lane_in | lane_lut;
  assign enable_crossbar = busy[0] | busy[3];
  assign enable_tower    = busy[3] | busy[8];
  assign enable_sorter   = busy[9] | busy[10];

endmodule
