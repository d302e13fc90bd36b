// Two-flop synchronizer for a level crossing into the clk domain.
module sync_bit (
  input  logic clk,
  input  logic rst,
  input  logic d,
  output logic q
);

  logic stage_0;
  logic stage_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_0 <= 1'b0;
      stage_1 <= 1'b0;
    end else begin
      stage_0 <= d;
      stage_1 <= stage_0;
    end
  end

  assign q = stage_1;

endmodule
