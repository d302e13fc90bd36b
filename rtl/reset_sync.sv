// Reset synchronizer giving a synchronous active-high reset aligned to clk.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst
);

  logic clear_n;
  logic sync_meta;
  logic sync_out;
  logic align_0;
  logic align_1;

  // Scan mode holds the synchronizer released so that its flops shift.
  assign clear_n = rst_pin_n | scan_mode;

  // SYNCHRONIZER
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      sync_meta <= 1'b0;
      sync_out  <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_out  <= sync_meta;
    end
  end

  // ALIGNMENT STAGES
  // These two have no reset so that both edges of rst leave on a clock edge.
  always_ff @(posedge clk) begin
    align_0 <= sync_out;
    align_1 <= align_0;
  end

  assign rst = ~align_1 & ~scan_mode;

endmodule
