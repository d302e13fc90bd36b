// Crossing number against the single modular add of release 1.4, bound into slot_control.
module crossing_number_check (
  input logic        clk,
  input logic        rst,
  input logic        crossing_first,
  input logic        restart_in,
  input logic [11:0] twr_count,
  input logic [11:0] crossing_offset,
  input logic [11:0] twr_crossing
);

  localparam int ORBIT = 3564;

  // RELEASE 1.4 NUMBER
  logic [11:0] count_single;
  logic [11:0] number_single;

  assign count_single  = restart_in ? 12'd0 : twr_count;
  assign number_single = 12'((32'(count_single) + 32'(crossing_offset)) % ORBIT);

  // SLOT 0 EDGE
  // A core reset at the slot 0 edge clears twr_crossing instead, so that edge is not checked.
  crossing_number : assert property (@(posedge clk) crossing_first && !rst |=> twr_crossing == $past(number_single))
    else $error("CROSSING NUMBER FAIL: %m took %0d, release 1.4 gives %0d", twr_crossing, $past(number_single));

endmodule

bind slot_control crossing_number_check u_crossing_number_check (
  .clk             (clk),
  .rst             (rst),
  .crossing_first  (crossing_first),
  .restart_in      (restart_in),
  .twr_count       (twr_count),
  .crossing_offset (crossing_offset),
  .twr_crossing    (twr_crossing)
);
