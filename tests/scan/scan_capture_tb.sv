// Scan capture of a netlist, loaded through its chains or by deposit, checked at every flop after one clk_scan pulse.
`timescale 1ns/1ps

module scan_capture_tb;

  // Chain lengths and polarity, load pattern and planted faults of the netlist under test
  `include "scan_capture_chains.svh"

  localparam real HALF_PERIOD = 5.0;   // clk_scan at 100 MHz
  localparam real SETTLE = 1.0;        // well after the 10 ps outputs of flops and latches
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

  // FLOP AND GATE SAMPLES
  logic qn [CHAINS][LONGEST];
  logic d [CHAINS][LONGEST];
  logic clock [CHAINS][LONGEST];
  logic loaded_qn [CHAINS][LONGEST];
  logic loaded_d [CHAINS][LONGEST];
  logic clock_before [CHAINS][LONGEST];
  logic clock_high [CHAINS][LONGEST];
  logic expected [CHAINS][LONGEST];
  int   rises [CHAINS][LONGEST];
  bit   counting;
  logic gate_enable [GATES];

  `include "scan_capture_probes.svh"

  int flops;
  int load_checked;
  int load_mismatches;
  int captured;
  int held;
  int changed;
  int held_against_d;
  int unknown_expected;
  int bad_clocks;
  int capture_checked;
  int capture_mismatches;
  int unload_checked;
  int unload_mismatches;

  task automatic pulse();
    #(HALF_PERIOD) clk_scan = 1'b1;
    #(HALF_PERIOD) clk_scan = 1'b0;
    #(SETTLE);
  endtask

  task automatic load();
    for (int shift = 0; shift < LOAD_SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = LOAD_STREAM[chain][shift];
      end
      pulse();
    end
  endtask

  // LOAD CHECK
  task automatic check_load();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        load_checked++;
        if (qn[chain][position] !== LOADED_QN[chain][position]) begin
          load_mismatches++;
          if (load_mismatches <= REPORT_LIMIT) begin
            $display("capture: load chain %0d position %0d has QN %b, expected %b", chain, position,
                     qn[chain][position], LOADED_QN[chain][position]);
          end
        end
      end
    end
  endtask

  // EXPECTED STATE
  // A flop whose clock rose once takes its D inverted on QN. A flop whose clock stayed low keeps the
  // loaded value.
  task automatic predict();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        flops++;
        if (clock_before[chain][position] !== 1'b0 || rises[chain][position] > 1
            || clock_high[chain][position] !== (rises[chain][position] == 1)) begin
          bad_clocks++;
          if (bad_clocks <= REPORT_LIMIT) begin
            $display("capture: clock chain %0d position %0d was %b before the pulse, %b in it, %0d rising edges",
                     chain, position, clock_before[chain][position], clock_high[chain][position], rises[chain][position]);
          end
        end
        if (rises[chain][position] == 1) begin
          expected[chain][position] = ~loaded_d[chain][position];
          captured++;
        end else begin
          expected[chain][position] = loaded_qn[chain][position];
          held++;
          held_against_d += (loaded_qn[chain][position] === loaded_d[chain][position]);
        end
        changed += (expected[chain][position] !== loaded_qn[chain][position]);
        if ($isunknown(expected[chain][position])) begin
          unknown_expected++;
          if (unknown_expected <= REPORT_LIMIT) begin
            $display("capture: unknown chain %0d position %0d has D %b and QN %b before the pulse", chain, position,
                     loaded_d[chain][position], loaded_qn[chain][position]);
          end
        end
        expected[chain][position] ^= CORRUPT[chain][position];
      end
    end
  endtask

  // CAPTURE CHECK
  task automatic check_capture();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        capture_checked++;
        if (qn[chain][position] !== expected[chain][position]) begin
          capture_mismatches++;
          if (capture_mismatches <= REPORT_LIMIT) begin
            $display("capture: capture chain %0d position %0d has QN %b, expected %b", chain, position,
                     qn[chain][position], expected[chain][position]);
          end
        end
      end
    end
  endtask

  // UNLOAD CHECK
  // After k shifts scan_out shows the QN that position LENGTH - 1 - k had after capture, inverted where the
  // polarity of that position and of the last one differ. Every SDFH inverts, but an inverter on the scan
  // path can break the alternation, as in chain 4 of release 1.2.
  task automatic check_unload(input int shifts);
    logic want;
    int   position;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shifts < LENGTH[chain]) begin
        position = LENGTH[chain] - 1 - shifts;
        want = expected[chain][position] ^ INVERTED[chain][position] ^ INVERTED[chain][LENGTH[chain] - 1];
        unload_checked++;
        if (scan_out[chain] !== want) begin
          unload_mismatches++;
          if (unload_mismatches <= REPORT_LIMIT) begin
            $display("capture: unload chain %0d position %0d gives scan_out %b after %0d shifts, expected %b", chain,
                     position, scan_out[chain], shifts, want);
          end
        end
      end
    end
  endtask

  initial begin
    int seed;
    int state_file;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // LOAD
    // The first pass leaves every flop known. The SRAMs are filled after it, because its early shifts
    // write unknown data, and in the second pass every SRAM read and write is known. A netlist without
    // chains takes the state of another run by deposit instead.
    if (DEPOSIT) begin
      #(SETTLE);
      load_srams();
      deposit_registers();
    end else begin
      load();
      fill_srams(seed);
      load();
    end
    sample_flops();
    check_load();

    // CAPTURE
    // scan_en falls while clk_scan is low, so the regional gates' latches take their functional enables.
    scan_en = 1'b0;
    #(HALF_PERIOD - 2 * SETTLE);
    sample_flops();
    sample_gates();
    loaded_qn = qn;
    loaded_d = d;
    clock_before = clock;
    write_registers("registers_loaded.txt");
    write_srams();
    for (int gate = 0; gate < GATES; gate++) begin
      if (gate_name(gate) != "") begin
        $display("capture: gate %s enable %b", gate_name(gate), gate_enable[gate]);
      end
    end
    counting = 1'b1;
    #(SETTLE) clk_scan = 1'b1;
    #(HALF_PERIOD / 2);
    sample_flops();
    clock_high = clock;
    #(HALF_PERIOD / 2) clk_scan = 1'b0;
    #(SETTLE);
    counting = 1'b0;
    predict();
    sample_flops();
    check_capture();

    // CAPTURED STATE
    // One line a flop, for comparing the capture of two netlists with the same chains and seed.
    state_file = $fopen("captured_qn.txt", "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        $fwrite(state_file, "%0d %0d %b\n", chain, position, qn[chain][position]);
      end
    end
    $fclose(state_file);
    write_registers("registers_captured.txt");

    // UNLOAD
    if (!DEPOSIT) begin
      scan_en = 1'b1;
      scan_in = '0;
      #(SETTLE);
      check_unload(0);
      for (int shift = 1; shift < LONGEST; shift++) begin
        pulse();
        check_unload(shift);
      end
    end

    // VERDICT
    $display("capture: counts flops=%0d load_checked=%0d load_mismatches=%0d captured=%0d held=%0d changed=%0d",
             flops, load_checked, load_mismatches, captured, held, changed);
    $display("capture: counts held_against_d=%0d unknown_expected=%0d bad_clocks=%0d", held_against_d, unknown_expected,
             bad_clocks);
    $display("capture: counts capture_checked=%0d capture_mismatches=%0d unload_checked=%0d unload_mismatches=%0d",
             capture_checked, capture_mismatches, unload_checked, unload_mismatches);
    if (load_mismatches + capture_mismatches + unload_mismatches + unknown_expected + bad_clocks > 0
        || capture_checked == 0 || (unload_checked == 0 && !DEPOSIT)) begin
      $display("capture: FAIL");
      $error("scan capture failed");
    end else begin
      $display("capture: PASS");
    end
    $finish;
  end

endmodule
