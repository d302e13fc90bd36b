// Link frame assembly with header, sorted list and CRC-32, and the core to link hand-off.
module link_framer (
  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         clk_link,
  input  logic         rst_link,
  input  logic [47:0]  twr,
  input  logic         twr_first,
  input  logic         twr_valid,
  input  logic         twr_framed,
  input  logic         twr_page,
  input  logic         twr_list_valid,
  input  logic [4:0]   twr_slot,
  input  logic [11:0]  twr_crossing,
  input  logic         twr_crossing_set,
  input  logic         twr_parity,
  input  logic [551:0] done_list,
  input  logic         phase_error_sticky,
  input  logic         align_error_any,
  output logic         phase_error_event,
  output logic         link_in_reset,
  output logic [159:0] link_data
);

  localparam logic [31:0] CRC_POLY = 32'h04C1_1DB7;
  localparam logic [7:0]  SYNC     = 8'hBC;
  localparam int          WIDTH    = 142;   // bits above this are zero in every word

  // Each CRC bit after a whole word is the parity of a fixed set of state and data bits.
  // The sets are found here at elaboration, so synthesis sees one balanced XOR tree per bit.
  function automatic logic [31:0][191:0] crc_matrix(input int width);
    logic [31:0][191:0] terms;
    logic [191:0]       feedback;
    for (int i = 0; i < 32; i++) begin
      terms[i] = 192'(1) << i;
    end
    for (int b = width - 1; b >= 0; b--) begin
      feedback = terms[31] ^ (192'(1) << (32 + b));
      for (int i = 31; i > 0; i--) begin
        terms[i] = terms[i-1] ^ (feedback & {192{CRC_POLY[i]}});
      end
      terms[0] = feedback & {192{CRC_POLY[0]}};
    end
    return terms;
  endfunction

  localparam logic [31:0][191:0] WORD_MATRIX  = crc_matrix(160);
  localparam logic [31:0][191:0] TOWER_MATRIX = crc_matrix(96);

  function automatic logic [31:0] crc_apply(input logic [31:0][191:0] matrix, input logic [31:0] crc, input logic [159:0] data);
    for (int i = 0; i < 32; i++) begin
      crc_apply[i] = ^(matrix[i] & {data, crc});
    end
  endfunction

  // LINK PHASE
  // The toggle belongs to the framer and is cleared by the core reset, so the phase stays known while the link is in reset.
  logic link_toggle;
  logic toggle_seen;
  logic link_edge;                 // this core cycle began with a link edge, so FRM loads at its end

  always_ff @(posedge clk_link) begin
    if (rst_core) begin
      link_toggle <= 1'b0;
    end else begin
      link_toggle <= ~link_toggle;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      toggle_seen   <= 1'b0;
      link_in_reset <= 1'b0;
    end else begin
      toggle_seen   <= link_toggle;
      link_in_reset <= rst_link;
    end
  end

  assign link_edge = link_toggle ^ toggle_seen;

  // In the specified phase link edges start the cycles in which TWR holds an odd slot.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      phase_error_event <= 1'b0;
    end else begin
      phase_error_event <= twr_framed & link_edge & ~twr_slot[0];
    end
  end

  // HELD TOWERS
  logic [47:0] towers;
  logic [47:0] hold_even;
  logic [47:0] hold_odd;

  assign towers = twr & {48{twr_valid}};

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      hold_even <= '0;
      hold_odd  <= '0;
    end else if (twr_slot[0]) begin
      hold_odd <= towers;
    end else begin
      hold_even <= towers;
    end
  end

  // UPPER FIELD OF THE NEXT WORD
  // Loads one cycle ahead of FRM, when TWR holds slot 2w in the specified phase or 2w+1 in the other.
  logic [3:0]  word_next;
  logic [45:0] upper_next;
  logic [45:0] upper_q;
  logic [31:0] header;

  assign word_next = twr_slot[4:1];

  assign header = {5'd0, twr_parity, twr_crossing_set, 2'b00, twr_page, twr_list_valid, twr_valid, twr_crossing, SYNC};

  always_comb begin
    upper_next = '0;
    if (word_next == 4'd0) begin
      upper_next = {14'd0, header};
    end
    for (int i = 1; i <= 12; i++) begin
      if (word_next == 4'(i) && twr_list_valid) begin
        upper_next = done_list[46*(i-1) +: 46];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      upper_q <= '0;
    end else begin
      upper_q <= upper_next;
    end
  end

  // WORD ASSEMBLY AND CRC
  logic              first_word;
  logic              last_word;
  logic [95:0]       lower;
  logic [45:0]       upper;
  logic [WIDTH-1:0]  word;
  logic [31:0]       crc_q;
  logic [31:0]       crc_start;
  logic [31:0]       crc_next;
  logic [31:0]       crc_last;
  logic              frame_active;
  logic              frame_next;
  logic [WIDTH-1:0]  frm;

  // FRM loads word w while TWR holds slot 2w+1, or 2w+2 in the other phase.
  // Decoding the slot in the load cycle keeps a restarted slot count from opening a frame early.
  assign first_word = (twr_slot == 5'd1) | (twr_slot == 5'd2);
  assign last_word  = (twr_slot == 5'd27) | (twr_slot == 5'd0);

  assign lower = {twr_slot[0] ? towers : hold_odd, hold_even};
  assign upper = upper_q | ({21'd0, align_error_any, phase_error_sticky, 23'd0} & {46{first_word}});
  assign word  = {upper, lower};

  assign crc_start = first_word ? 32'hFFFF_FFFF : crc_q;
  assign crc_next  = crc_apply(WORD_MATRIX, crc_start, {{(160-WIDTH){1'b0}}, word});
  assign crc_last  = crc_apply(TOWER_MATRIX, crc_q, {64'd0, lower});

  // A frame starts only if the link works at the edge that puts word 0 on the pins, and stops if the link is
  // reset. It ends with its last word, so a slot count that restarts at 0 loads no word after it.
  assign frame_next = (first_word ? twr_framed : frame_active) & ~rst_link;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      frame_active <= 1'b0;
      crc_q        <= '0;
      frm          <= '0;
    end else if (link_edge) begin
      frame_active <= frame_next & ~last_word;
      crc_q        <= crc_next;
      if (!frame_next) begin
        frm <= '0;
      end else if (last_word) begin
        frm <= {14'd0, crc_last, lower};
      end else begin
        frm <= word;
      end
    end
  end

  // LINK OUTPUT REGISTER
  logic [WIDTH-1:0] lnk;

  always_ff @(posedge clk_link) begin
    if (rst_link) begin
      lnk <= '0;
    end else begin
      lnk <= frm;
    end
  end

  assign link_data = {{(160-WIDTH){1'b0}}, lnk};

endmodule
