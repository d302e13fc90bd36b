// Crossing number of slot_control with the offset register of config_regs, around the slot 0 edge.
`timescale 1ns/1ps
module crossing_number_tb;

  localparam int ORBIT           = 3564;
  localparam int PERIOD          = 28;     // cycles of a crossing
  localparam int REQUEST_TO_LOAD = 4;      // edges from ring_req rising to the offset load
  localparam logic [2:0] OP_WRITE = 3'd0;
  localparam logic [2:0] OP_READ  = 3'd1;

  logic clk = 1'b0;
  always #0.4455 clk = ~clk;

  logic         rst_core;
  logic         rst_config;
  logic         ring_req;
  logic [2:0]   req_op;
  logic [7:0]   req_addr;
  logic [255:0] req_wdata;
  logic [11:0]  lane_mark;

  // DESIGN
  logic         core_ack;
  logic [1:0]   resp_status;
  logic [31:0]  resp_rdata;
  logic         snap_load;
  logic [11:0]  cfg_mask;
  logic [11:0]  cfg_crossing_offset;
  logic         offset_decode;
  logic         offset_load;
  logic         alignment_first;
  logic         twr_parity;
  logic         crossing_set;
  logic [11:0]  snap_mask;
  logic         snap_page;
  logic [29:0]  reg_wdata;
  logic         realign;
  logic         aligned;
  logic [11:0]  align_error_event;
  logic [11:0]  lut_use_next;
  logic         map_use_next;
  logic         twr_first;
  logic [11:0]  twr_crossing;

  config_regs u_config (
    .clk                 (clk),
    .clk_buffer          (clk),
    .rst_core            (rst_core),
    .rst_config          (rst_config),
    .ring_req            (ring_req),
    .req_op              (req_op),
    .req_lane            (4'd0),
    .req_addr            (req_addr),
    .req_wdata           (req_wdata),
    .core_ack            (core_ack),
    .resp_status         (resp_status),
    .resp_rdata          (resp_rdata),
    .core_in_reset       (),
    .snap_load           (snap_load),
    .cfg_mask            (cfg_mask),
    .cfg_crossing_offset (cfg_crossing_offset),
    .offset_decode       (offset_decode),
    .offset_load         (offset_load),
    .alignment_first     (alignment_first),
    .twr_parity          (twr_parity),
    .crossing_set        (crossing_set),
    .snap_mask           (snap_mask),
    .snap_page           (snap_page),
    .reg_wdata           (reg_wdata),
    .window_write        (),
    .window_value        ('0),
    .tower_write         (),
    .et_shift_value      ('0),
    .thr_min_value       ('0),
    .thr_prompt_value    ('0),
    .thr_delayed_value   ('0),
    .fractions_value     ('0),
    .realign             (realign),
    .aligned             (aligned),
    .align_error_event   (align_error_event),
    .phase_error_event   (1'b0),
    .link_in_reset       (1'b0),
    .phase_error_sticky  (),
    .align_error_any     (),
    .lut_use_next        (lut_use_next),
    .map_use_next        (map_use_next),
    .lut_grant           (),
    .map_grant           (),
    .ram_we              (),
    .ram_addr            (),
    .ram_wdata           (),
    .lut_rdata           ('0),
    .map_rdata           ('0),
    .buffer_enable       ()
  );

  slot_control u_slot (
    .clk               (clk),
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
    .lut_read          (),
    .lut_use_next      (lut_use_next),
    .window_load       (),
    .enable_lane       (),
    .lin_valid         (),
    .lin_first         (),
    .map_read          (),
    .map_use_next      (map_use_next),
    .map_addr          (),
    .enable_crossbar   (),
    .xb2_first         (),
    .enable_tower      (),
    .twr_first         (twr_first),
    .twr_valid         (),
    .twr_framed        (),
    .twr_page          (),
    .twr_list_valid    (),
    .twr_slot          (),
    .twr_crossing      (twr_crossing),
    .alignment_first   (alignment_first),
    .twr_parity        (twr_parity),
    .twr_crossing_set  (),
    .enable_sorter     ()
  );

  // EDGE COUNT
  // Stimulus changes and every check happen at the falling edge, where the outputs show the last rising
  // edge, numbered edge.
  int edge_number = 0;

  always @(posedge clk) edge_number <= edge_number + 1;

  // REFERENCE MODEL
  // The number is (count + offset) mod ORBIT with the offset register as it stood before the slot 0 edge.
  // The tests name the edges at which they load or clear the offset, and the model applies them after
  // the compare of that edge.
  int  model_offset = 0;
  int  model_count = 0;
  bit  model_restart = 1'b1;
  int  planned_load_edge = -1;
  int  planned_load_value = 0;
  int  planned_clear_edge = -1;
  int  last_slot_edge = -1;
  int  restart_slot_edge = -1;
  int  compared = 0;
  int  errors = 0;

  always @(negedge clk) begin
    if (!rst_core && twr_first) begin
      if (model_restart) begin
        model_count       = 0;
        model_restart     = 1'b0;
        restart_slot_edge = edge_number;
      end
      if (twr_crossing != 12'((model_count + model_offset) % ORBIT)) begin
        $display("CROSSING NUMBER FAIL: edge %0d count %0d offset %0d gave %0d, expected %0d", edge_number,
                 model_count, model_offset, twr_crossing, (model_count + model_offset) % ORBIT);
        errors++;
      end
      compared++;
      model_count    = (model_count + 1) % ORBIT;
      last_slot_edge = edge_number;
    end
    if (edge_number == planned_clear_edge) begin
      model_offset = 0;
    end else if (edge_number == planned_load_edge) begin
      model_offset = planned_load_value;
    end
    if (!rst_config && cfg_crossing_offset !== 12'(model_offset)) begin
      $display("CROSSING NUMBER FAIL: edge %0d offset register %0d, model %0d", edge_number, cfg_crossing_offset,
               model_offset);
      errors++;
    end
  end

  // RING SIDE
  task automatic wait_edge(input int target);
    while (edge_number < target) @(negedge clk);
    if (edge_number != target) begin
      $display("CROSSING NUMBER FAIL: edge %0d has passed, now %0d", target, edge_number);
      errors++;
    end
  endtask

  // The request is raised so that it completes at complete_edge. clear_edge puts a ring reset at that
  // edge as well.
  task automatic access(input logic [2:0] op, input logic [7:0] address, input logic [11:0] value,
                        input int complete_edge, input bit accepted, input int clear_edge);
    wait_edge(complete_edge - REQUEST_TO_LOAD);
    req_op    = op;
    req_addr  = address;
    req_wdata = {244'd0, value};
    ring_req  = 1'b1;
    if (op == OP_WRITE && address == 8'h09 && accepted) begin
      planned_load_edge  = complete_edge;
      planned_load_value = value;
    end
    if (clear_edge >= 0) begin
      wait_edge(clear_edge - 1);
      planned_clear_edge = clear_edge;
      rst_config = 1'b1;
      @(negedge clk);
      rst_config = 1'b0;
      ring_req   = 1'b0;
    end else begin
      while (!core_ack) @(negedge clk);
      if (edge_number != complete_edge) begin
        $display("CROSSING NUMBER FAIL: request completed at edge %0d, planned %0d", edge_number, complete_edge);
        errors++;
      end
      if (resp_status != (accepted ? 2'd0 : 2'd3)) begin
        $display("CROSSING NUMBER FAIL: response status %0d at edge %0d", resp_status, edge_number);
        errors++;
      end
      if (op == OP_READ && resp_rdata != 32'(model_offset)) begin
        $display("CROSSING NUMBER FAIL: read %0d, model %0d", resp_rdata, model_offset);
        errors++;
      end
      ring_req = 1'b0;
    end
    while (core_ack) @(negedge clk);
    repeat (3) @(negedge clk);
  endtask

  task automatic clear_at(input int clear_edge);
    wait_edge(clear_edge - 1);
    planned_clear_edge = clear_edge;
    rst_config = 1'b1;
    @(negedge clk);
    rst_config = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic write_offset(input logic [11:0] value);
    access(OP_WRITE, 8'h09, value, edge_number + REQUEST_TO_LOAD + 1, 1'b1, -1);
  endtask

  // Markers on every lane at one cycle make the search align 16 cycles later.
  task automatic align();
    repeat (2) @(negedge clk);
    model_restart = 1'b1;
    lane_mark = '1;
    @(negedge clk);
    lane_mark = '0;
    while (!aligned) @(negedge clk);
    while (!twr_first) @(negedge clk);
    @(negedge clk);
  endtask

  task automatic next_slot_edge(output int slot_edge);
    slot_edge = last_slot_edge + PERIOD;
    if (edge_number > slot_edge - 12) slot_edge += PERIOD;
  endtask

  // CASES
  // Kind 0 is a write, 1 a write refused for its range, 2 a read, 3 a ring reset and 4 a ring reset at
  // the edge that completes a write, each at every edge from four before to one after a slot 0 edge.
  int cases = 0;
  int planned_cases = 0;

  task automatic place_event(input int kind, input int event_edge, input logic [11:0] value);
    case (kind)
      0: access(OP_WRITE, 8'h09, value, event_edge, 1'b1, -1);
      1: access(OP_WRITE, 8'h09, 12'd3564 + 12'(value[8:0]), event_edge, 1'b0, -1);
      2: access(OP_READ, 8'h09, value, event_edge, 1'b1, -1);
      3: clear_at(event_edge);
      4: access(OP_WRITE, 8'h09, value, event_edge, 1'b1, event_edge);
    endcase
  endtask

  task automatic run_case(input int kind, input int place, input logic [11:0] value);
    int slot_edge;
    next_slot_edge(slot_edge);
    place_event(kind, slot_edge + place, value);
    wait_edge(slot_edge + 2 * PERIOD + 1);
    if (last_slot_edge >= slot_edge + PERIOD) cases++;
  endtask

  // The same events around the first framed crossing of a new alignment, which takes count 0 from
  // restart_in. Its slot 0 edge is the 23rd edge after the one that sets aligned.
  task automatic restart_case(input int kind, input int place, input logic [11:0] value);
    int slot_edge;
    access(OP_WRITE, 8'h01, 12'h002, edge_number + REQUEST_TO_LOAD + 1, 1'b1, -1);
    repeat (16) @(negedge clk);
    model_restart = 1'b1;
    lane_mark = '1;
    @(negedge clk);
    lane_mark = '0;
    while (!aligned) @(negedge clk);
    slot_edge = edge_number + 23;
    place_event(kind, slot_edge + place, value);
    wait_edge(slot_edge + PERIOD + 1);
    if (restart_slot_edge == slot_edge && last_slot_edge == slot_edge + PERIOD) cases++;
  endtask

  task automatic case_set(input logic [11:0] base, input bit restart);
    for (int kind = 0; kind < 5; kind++) begin
      for (int place = -4; place <= 1; place++) begin
        planned_cases++;
        write_offset(base + 12'(37 * kind - place));
        if (restart) begin
          restart_case(kind, place, 12'(3563 - 101 * kind - (place + 4)));
        end else begin
          run_case(kind, place, 12'(3563 - 101 * kind - (place + 4)));
        end
      end
    end
  endtask

  // SEQUENCE
  int slot_edge;

  initial begin
    rst_core   = 1'b1;
    rst_config = 1'b1;
    ring_req   = 1'b0;
    req_op     = OP_WRITE;
    req_addr   = '0;
    req_wdata  = '0;
    lane_mark  = '0;
    repeat (8) @(negedge clk);
    rst_core   = 1'b0;
    rst_config = 1'b0;
    repeat (4) @(negedge clk);

    // Counts from 3530, so that the cases run across the wrap.
    align();
    write_offset(12'd2900);
    while (model_count < 3530) @(negedge clk);
    case_set(12'd3100, 1'b0);
    if (model_count > 3000) begin
      $display("CROSSING NUMBER FAIL: the cases did not pass the wrap, count %0d", model_count);
      errors++;
    end

    // Realign by register 0x01, then cases on the first crossings of the new alignment.
    planned_cases++;
    access(OP_WRITE, 8'h01, 12'h002, edge_number + REQUEST_TO_LOAD + 1, 1'b1, -1);
    repeat (16) @(negedge clk);
    align();
    if (model_count == 1) cases++;
    case_set(12'd1700, 1'b0);
    case_set(12'd2400, 1'b1);

    // Core reset, which keeps the offset, then realignment.
    planned_cases++;
    next_slot_edge(slot_edge);
    wait_edge(slot_edge - 3);
    rst_core = 1'b1;
    repeat (4) @(negedge clk);
    rst_core = 1'b0;
    repeat (16) @(negedge clk);
    align();
    if (model_count == 1 && twr_crossing == 12'(model_offset)) cases++;
    case_set(12'd5, 1'b0);

    // A ring reset held over a slot 0 edge.
    planned_cases++;
    write_offset(12'd3000);
    next_slot_edge(slot_edge);
    wait_edge(slot_edge - 3);
    planned_clear_edge = slot_edge - 2;
    rst_config = 1'b1;
    wait_edge(slot_edge + 2);
    rst_config = 1'b0;
    wait_edge(slot_edge + PERIOD + 1);
    if (last_slot_edge == slot_edge + PERIOD) cases++;

    if (errors == 0 && cases == planned_cases && planned_cases == 123) begin
      $display("CROSSING NUMBER PASS: %0d cases, %0d numbers compared", cases, compared);
    end else begin
      $display("CROSSING NUMBER FAIL: %0d of %0d cases ran, %0d errors, %0d numbers compared", cases, planned_cases,
               errors, compared);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #200000;
    $display("CROSSING NUMBER FAIL: watchdog at edge %0d", edge_number);
    $finish;
  end

endmodule
