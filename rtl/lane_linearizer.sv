// Input register, LUT linearization and TDC window flags of one lane.
module lane_linearizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_config,
  input  logic [15:0] lane_in,
  input  logic        lut_read,
  input  logic        ram_grant,
  input  logic        ram_we,
  input  logic [7:0]  ram_addr,
  input  logic [63:0] ram_wdata,
  output logic [63:0] lut_rdata,
  input  logic        window_write,
  input  logic [23:0] window_wdata,  // {delayed_hi, delayed_lo, prompt_hi, prompt_lo}
  output logic [23:0] window_value,
  input  logic        window_load,
  output logic [17:0] lin_word
);

  // WINDOW REGISTER
  logic [23:0] window;
  logic [23:0] window_active;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      window <= '0;
    end else if (window_write) begin
      window <= window_wdata;
    end
  end

  assign window_value = window;

  // The active copy is cleared by the core reset alone. A ring reset in
  // mid-crossing then leaves the crossing in flight on its old windows.
  always_ff @(posedge clk) begin
    if (rst) begin
      window_active <= '0;
    end else if (window_load) begin
      window_active <= window;
    end
  end

  // IN STAGE
  logic [15:0] in_word;            // {capacitor ID, TDC, ADC}

  always_ff @(posedge clk) begin
    if (rst) begin
      in_word <= '0;
    end else begin
      in_word <= lane_in;
    end
  end

  // TDC WINDOWS
  logic [5:0] tdc;
  logic [5:0] prompt_lo;
  logic [5:0] prompt_hi;
  logic [5:0] delayed_lo;
  logic [5:0] delayed_hi;
  logic       prompt;
  logic       delayed;

  assign tdc        = in_word[13:8];
  assign prompt_lo  = window_active[5:0];
  assign prompt_hi  = window_active[11:6];
  assign delayed_lo = window_active[17:12];
  assign delayed_hi = window_active[23:18];

  assign prompt  = (tdc >= prompt_lo) && (tdc <= prompt_hi);
  assign delayed = (tdc >= delayed_lo) && (tdc <= delayed_hi);

  // LUT STAGE
  logic       lut_ce;
  logic [7:0] lut_addr;
  logic [1:0] capacitor_lut;
  logic       prompt_lut;
  logic       delayed_lut;

  assign lut_ce   = lut_read | ram_grant;
  assign lut_addr = ram_grant ? ram_addr : in_word[7:0];

  lut_sram u_lut (
    .clk   (clk),
    .ce    (lut_ce),
    .we    (ram_grant & ram_we),
    .addr  (lut_addr),
    .wdata (ram_wdata),
    .rdata (lut_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      capacitor_lut <= '0;
      prompt_lut    <= 1'b0;
      delayed_lut   <= 1'b0;
    end else begin
      capacitor_lut <= in_word[15:14];
      prompt_lut    <= prompt;
      delayed_lut   <= delayed;
    end
  end

  // LIN STAGE
  logic [15:0] energy;

  always_comb begin
    case (capacitor_lut)
      2'd0:    energy = lut_rdata[15:0];
      2'd1:    energy = lut_rdata[31:16];
      2'd2:    energy = lut_rdata[47:32];
      default: energy = lut_rdata[63:48];
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lin_word <= '0;
    end else begin
      lin_word <= {delayed_lut, prompt_lut, energy};
    end
  end

endmodule
