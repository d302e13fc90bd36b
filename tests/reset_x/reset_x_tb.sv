`timescale 1ps/1ps

// Four-state check that every reset, applied alone, leaves the control outputs known.
module reset_x_tb;

  localparam int CORE_PERIOD = 891;
  localparam int CORE_HIGH = 445;
  localparam int RING_PERIOD = 20000;
  localparam int RING_HIGH = 10000;
  localparam int RESET_CYCLES = 8;
  localparam int SETTLE_CYCLES = 12;
  localparam int ACTED_EDGES = 3;          // two alignment stages and the output register
  localparam int RESPONSE_TIMEOUT = 64;
  localparam longint TIME_LIMIT = 64'd20_000_000;

  // PINS
  logic         clk_core = 1'b0;
  logic         clk_link = 1'b0;
  logic         clk_ring = 1'b0;
  logic         clk_scan = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_link_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic [191:0] lane_data = '0;
  logic [11:0]  lane_mark = '0;
  logic [159:0] link_data;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  tpg_quadrant dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .clk_scan       (clk_scan),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .lane_data      (lane_data),
    .lane_mark      (lane_mark),
    .link_data      (link_data),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CLOCKS
  // clk_link rises with every second clk_core edge, in the specified phase.
  initial begin
    forever begin
      #(CORE_PERIOD - CORE_HIGH);
      clk_core = 1'b1;
      clk_link = ~clk_link;
      #(CORE_HIGH);
      clk_core = 1'b0;
    end
  end

  initial begin
    #(RING_PERIOD - RING_HIGH + 137);
    forever begin
      clk_ring = 1'b1;
      #(RING_HIGH);
      clk_ring = 1'b0;
      #(RING_PERIOD - RING_HIGH);
    end
  end

  // CHECKS
  // While a domain's reset is held and has reached its output register, its outputs must be zero.
  // Once every domain has been reset, every output must stay known to the end.
  int    failures = 0;
  int    ring_samples = 0;
  int    link_samples = 0;
  bit    ring_held = 1'b0;
  bit    link_held = 1'b0;
  bit    all_watched = 1'b0;
  string phase = "start";

  task automatic fail(input string message);
    failures++;
    $error("RESET-X FAIL %s: %s", phase, message);
  endtask

  always @(negedge clk_ring) begin
    if (ring_held && {ring_out_valid, ring_out_data} !== 9'd0)
      fail($sformatf("ring_out_valid %b ring_out_data %b in reset at %0t ps", ring_out_valid, ring_out_data, $time));
    else if (all_watched && $isunknown({ring_out_valid, ring_out_data}))
      fail($sformatf("ring_out_valid %b ring_out_data %b at %0t ps", ring_out_valid, ring_out_data, $time));
    if (ring_held || all_watched)
      ring_samples++;
  end

  always @(negedge clk_link) begin
    if (link_held && link_data !== 160'd0)
      fail($sformatf("link_data not zero in reset, %0d unknown bits, at %0t ps", unknown_bits(link_data), $time));
    else if (all_watched && $isunknown(link_data))
      fail($sformatf("link_data has %0d unknown bits at %0t ps", unknown_bits(link_data), $time));
    if (link_held || all_watched)
      link_samples++;
  end

  // A layout netlist drives scan_out from the last flop of each chain, which no reset clears, so
  // scan_out is checked only where the scan outputs are tied low.
  bit scan_out_tied = !$test$plusargs("layout_netlist");

  always @(negedge clk_core) begin
    if (scan_out_tied && $isunknown(scan_out))
      fail($sformatf("scan_out %b at %0t ps", scan_out, $time));
  end

  function automatic int unknown_bits(input logic [159:0] value);
    unknown_bits = 0;
    for (int i = 0; i < 160; i++)
      if ($isunknown(value[i]))
        unknown_bits++;
  endfunction

  initial begin
    #(TIME_LIMIT);
    fail("watchdog");
    $finish;
  end

  // RING ACCESS
  // A register request of the node's own, and its response bytes.
  logic [7:0] response [8];

  task automatic ring_request(input logic [7:0] bytes [], input int response_length);
    int waited;
    @(posedge clk_ring);
    #1;
    foreach (bytes[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      @(posedge clk_ring);
      #1;
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < RESPONSE_TIMEOUT) begin
      @(posedge clk_ring);
      #1;
      waited++;
    end
    if (ring_out_valid !== 1'b1) begin
      fail("no response to a ring request");
      return;
    end
    for (int i = 0; i < response_length; i++) begin
      response[i] = ring_out_data;
      @(posedge clk_ring);
      #1;
    end
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] value);
    ring_request('{8'h00, 8'h00, address, value[31:24], value[23:16], value[15:8], value[7:0]}, 4);
    if (response[3] !== 8'd0)
      fail($sformatf("write of register 0x%02h answered status %h", address, response[3]));
  endtask

  task automatic register_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    ring_request('{8'h00, 8'h10, address}, 8);
    value = {response[4], response[5], response[6], response[7]};
    if (response[3] !== 8'd0 || value !== expected)
      fail($sformatf("register 0x%02h read status %h value %h, expected %h", address, response[3], value, expected));
  endtask

  // FRAME HEADER
  // From release 1.4 on, header bit 25 of word 0 is the crossing-number-set flag and bit 26 the alignment
  // parity. With +crossing_set the block is aligned by one marker on lane 0, so the framed crossings carry
  // no data, no SRAM is read and link_data stays known. Offset writes then carry the parity of the last
  // frame in bit 12, as software writes them (0 where it is unknown, so that no unknown reaches the ring
  // pins), and both bits are checked after each reset.
  localparam int FRAME_WORDS = 14;
  localparam int CHECKED_FRAMES = 2;       // frames checked after each event
  localparam int FRAME_TIMEOUT = 256;      // link edges

  bit          header_checks = $test$plusargs("crossing_set");
  logic [31:0] header = 'x;
  int          frames = 0;
  int          headers_checked = 0;
  int          since_word_0 = FRAME_WORDS;

  // Word 0 is the word with the sync pattern in its low header byte. The CRC of word 13 can carry the same
  // byte, so a word within 13 edges of the last word 0 is never taken as a new one.
  always @(negedge clk_link) begin
    if (link_data[103:96] === 8'hbc && since_word_0 >= FRAME_WORDS) begin
      header = link_data[127:96];
      frames++;
      since_word_0 = 1;
    end else if (since_word_0 < FRAME_WORDS) begin
      since_word_0++;
    end
  end

  task automatic align();
    if (header_checks) begin
      // The marker sits in the cycle before a link edge, so the frames leave in the specified link phase.
      @(posedge clk_link);
      @(posedge clk_core);
      #1 lane_mark[0] = 1'b1;
      @(posedge clk_core);
      #1 lane_mark[0] = 1'b0;
    end
  endtask

  task automatic header_check(input bit flag, input bit parity);
    int seen;
    int waited;
    if (header_checks) begin
      repeat (CHECKED_FRAMES) begin
        seen = frames;
        waited = 0;
        while (frames == seen && waited < FRAME_TIMEOUT) begin
          @(posedge clk_link);
          waited++;
        end
        if (frames == seen) begin
          fail($sformatf("no frame header within %0d link edges", FRAME_TIMEOUT));
          return;
        end
        if (header[25] !== flag || header[26] !== parity)
          fail($sformatf("header bit 25 %b bit 26 %b, expected %b %b, crossing number %0d at %0t ps",
                         header[25], header[26], flag, parity, header[19:8], $time));
        headers_checked++;
      end
    end
  endtask

  // CROSSING OFFSET
  // Register 0x09 exists from release 1.2 on, and the earlier releases answer it with the error status,
  // so it is only written and read when the run is given +crossing_offset.
  localparam logic [31:0] OFFSET_VALUE = 32'h0000_0deb;   // 3563, the last crossing of the orbit

  bit offset_register = $test$plusargs("crossing_offset");
  int offset_reads = 0;

  task automatic offset_check(input logic [31:0] expected);
    if (offset_register) begin
      register_check(8'h09, expected);
      offset_reads++;
    end
  endtask

  task automatic offset_write();
    if (offset_register)
      register_write(8'h09, header_checks ? OFFSET_VALUE | {19'd0, header[26] === 1'b1, 12'd0} : OFFSET_VALUE);
  endtask

  // RESETS
  task automatic core_reset();
    @(posedge clk_core);
    #1 rst_core_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
  endtask

  task automatic link_reset();
    @(posedge clk_link);
    #1 rst_link_n = 1'b0;
    repeat (ACTED_EDGES) @(posedge clk_link);
    #1 link_held = 1'b1;
    repeat (RESET_CYCLES - ACTED_EDGES) @(posedge clk_link);
    #1 rst_link_n = 1'b1;
    link_held = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_link);
  endtask

  task automatic ring_reset();
    @(posedge clk_ring);
    #1 rst_ring_n = 1'b0;
    repeat (ACTED_EDGES) @(posedge clk_ring);
    #1 ring_held = 1'b1;
    repeat (RESET_CYCLES - ACTED_EDGES) @(posedge clk_ring);
    #1 rst_ring_n = 1'b1;
    ring_held = 1'b0;
    repeat (SETTLE_CYCLES) @(posedge clk_ring);
  endtask

  // SEQUENCE
  initial begin
    repeat (4) @(posedge clk_ring);

    // The check means nothing unless the block really starts unknown.
    $display("start: ring_out_valid %b, ring_out_data %b, %0d of 160 link_data bits unknown",
             ring_out_valid, ring_out_data, unknown_bits(link_data));
    if (!$isunknown(link_data))
      fail("link_data known before any reset");

    // FIRST RESET OF EACH DOMAIN
    // The link goes first, while the framer that feeds it is still unknown.
    phase = "first link reset";
    link_reset();
    // From release 1.4 the alignment parity toggles on a core signal and only the ring reset clears it,
    // so at power-up the core reset must begin before the ring reset ends, as the specification asks.
    if (header_checks) begin
      phase = "first ring and core reset";
      fork
        ring_reset();
        begin
          wait (rst_ring_n === 1'b0);
          core_reset();
        end
      join
    end else begin
      phase = "first ring reset";
      ring_reset();
      phase = "first core reset";
      core_reset();
    end
    all_watched = 1'b1;
    $display("after the first reset of each domain: %0d failures", failures);

    // The ring reset cleared the parity, and the first alignment toggles it.
    phase = "first alignment";
    align();
    header_check(1'b0, 1'b1);

    // ACCESSES AND RESETS WITH EVERY OUTPUT WATCHED
    phase = "ring accesses";
    register_check(8'h00, 32'h5450_4751);
    offset_check(32'h0000_0000);
    register_write(8'h02, 32'h0000_0a5a);
    register_check(8'h02, 32'h0000_0a5a);
    offset_write();
    offset_check(OFFSET_VALUE);
    header_check(1'b1, 1'b1);

    // The ring reset clears the offset, the flag and the parity, and the two others keep them.
    phase = "second ring reset";
    ring_reset();
    header_check(1'b0, 1'b0);
    register_check(8'h02, 32'h0000_0000);
    offset_check(32'h0000_0000);
    offset_write();
    header_check(1'b1, 1'b0);

    // A realign by CONTROL[1] brings the parity to 1 ahead of the core reset, so that a parity cleared by
    // the core reset would show.
    if (header_checks) begin
      phase = "realign";
      register_write(8'h01, 32'h0000_0002);
      align();
      header_check(1'b0, 1'b1);
      offset_write();
      header_check(1'b1, 1'b1);
    end

    // The core reset realigns the counter, whose first framed crossing clears the flag and toggles the parity.
    phase = "second core reset";
    core_reset();
    align();
    header_check(1'b0, 1'b0);
    offset_check(OFFSET_VALUE);
    register_write(8'h04, 32'h0000_0005);
    register_check(8'h04, 32'h0000_0005);
    if (header_checks)
      offset_write();
    header_check(1'b1, 1'b0);

    phase = "second link reset";
    link_reset();
    header_check(1'b1, 1'b0);
    register_check(8'h03, header_checks ? 32'h0000_0001 : 32'h0000_0000);
    offset_check(OFFSET_VALUE);

    $display("ring outputs checked at %0d ring edges, link_data at %0d link edges", ring_samples, link_samples);
    if (offset_register)
      $display("CROSSING_OFFSET read %0d times, after the ring, core and link resets", offset_reads);
    if (header_checks)
      $display("header bits 25 and 26 checked in %0d frames of %0d, after the ring, core and link resets",
               headers_checked, frames);
    if (failures == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL with %0d failures", failures);
    end
    $finish;
  end

endmodule
