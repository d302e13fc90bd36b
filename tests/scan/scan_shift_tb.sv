// Scan shift of a stitched netlist, checked at every scan output and, near the end, at every flop.
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths, output polarity and the flop probes of the netlist under test
  `include "scan_chains.svh"

  localparam real HALF_PERIOD = 5.0;   // clk_scan at 100 MHz
  localparam int REPORT_LIMIT = 10;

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
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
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

  // PATTERN
  // Bit n of chain c is the bit on scan_in[c] at shift n, from a 32-bit xorshift with its own seed.
  bit          history [CHAINS][SHIFTS + 1];
  logic [31:0] state [CHAINS];
  int          output_checks;
  int          flop_checks;
  int          failures;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // After n shifts the flop at position p holds bit n - p, complemented where the chain file says
  // so. Its QN is the complement of that.
  task automatic check_flop(input int chain, input int position, input bit inverted, input logic qn, input int shifts);
    logic expected;
    expected = ~(history[chain][shifts - position] ^ inverted);
    flop_checks++;
    if (qn !== expected) begin
      failures++;
      if (failures <= REPORT_LIMIT) begin
        $display("scan: chain %0d position %0d after %0d shifts has QN %b, expected %b", chain, position, shifts, qn, expected);
      end
    end
  endtask

  task automatic check_outputs(input int shifts);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts >= LENGTH[chain]) begin
        expected = history[chain][shifts - LENGTH[chain] + 1] ^ OUTPUT_INVERTED[chain];
        output_checks++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (failures <= REPORT_LIMIT) begin
            $display("scan: scan_out[%0d] after %0d shifts is %b, expected %b", chain, shifts, scan_out[chain], expected);
          end
        end
      end
    end
  endtask

  // SHIFT
  // scan_mode rises before the first clock edge, while all four clocks are low.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 * (seed + chain) + 32'h7f4a_7c15;
    end

    #(HALF_PERIOD);
    for (int shift = 1; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        history[chain][shift] = state[chain][31];
        scan_in[chain] = state[chain][31];
      end
      #(HALF_PERIOD) clk_scan = 1'b1;
      #(HALF_PERIOD) clk_scan = 1'b0;
      check_outputs(shift);
      if (shift >= PROBE_FROM) begin
        check_flops(shift);
      end
    end

    // VERDICT
    $display("scan: %0d shifts, %0d scan output bits and %0d flop states checked", SHIFTS, output_checks, flop_checks);
    if (failures > 0 || output_checks == 0 || flop_checks == 0) begin
      $display("scan: FAIL with %0d mismatches", failures);
      $error("scan shift failed");
    end else begin
      $display("scan: PASS");
    end
    $finish;
  end

endmodule
