// Builds the compressed ET and fine-grain bits of each tower from its depth words.
module tower_builder #(
  parameter int TOWERS_PER_CYCLE = 3
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             rst_config,
  input  logic [8*TOWERS_PER_CYCLE*18-1:0] xb_word,
  input  logic [3*TOWERS_PER_CYCLE-1:0]    xb_first_deep,
  input  logic [TOWERS_PER_CYCLE-1:0]      xb_enable,
  input  logic                             xb2_first,
  input  logic [4:0]                       tower_write,        // ET_SHIFT, THR_MIN, THR_PROMPT, THR_DELAYED, FRACTIONS
  input  logic [23:0]                      reg_wdata,
  output logic [2:0]                       et_shift_value,
  output logic [18:0]                      thr_min_value,
  output logic [18:0]                      thr_prompt_value,
  output logic [18:0]                      thr_delayed_value,
  output logic [23:0]                      fractions_value,    // {F_DELAYED, F_LOW, F_DEEP}
  output logic [16*TOWERS_PER_CYCLE-1:0]   twr
);

  localparam int T = TOWERS_PER_CYCLE;
  localparam int DEPTHS = 8;
  localparam int SUM_BITS = 19;
  localparam int PRODUCT_BITS = 28;          // signed difference of 27-bit terms

  localparam int TOTAL = 0;
  localparam int DEEP = 1;
  localparam int PROMPT = 2;
  localparam int DELAYED = 3;

  localparam int FRACTION_DEEP = 0;
  localparam int FRACTION_LOW = 1;
  localparam int FRACTION_DELAYED = 2;

  typedef logic [SUM_BITS-1:0]     sum_t;
  typedef logic [PRODUCT_BITS-1:0] product_t;

  // 3:2 compressor, returns {carry, sum}
  function automatic logic [2*SUM_BITS-1:0] compress_sum(input sum_t a, input sum_t b, input sum_t c);
    sum_t sum_bits;
    sum_t carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  function automatic logic [2*PRODUCT_BITS-1:0] compress_product(input product_t a, input product_t b, input product_t c);
    product_t sum_bits;
    product_t carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  // Eight terms to two in four levels of 3:2 compressors, returns {carry, sum}
  function automatic logic [2*SUM_BITS-1:0] tree_8(input logic [DEPTHS-1:0][SUM_BITS-1:0] term);
    sum_t s0, c0, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5;
    {c0, s0} = compress_sum(term[0], term[1], term[2]);
    {c1, s1} = compress_sum(term[3], term[4], term[5]);
    {c2, s2} = compress_sum(s0, c0, s1);
    {c3, s3} = compress_sum(c1, term[6], term[7]);
    {c4, s4} = compress_sum(s2, c2, s3);
    {c5, s5} = compress_sum(s4, c4, c3);
    return {c5, s5};
  endfunction

  // F * total + ~(256 * energy) + carry_in as carry-save terms, from nine
  // terms in four levels. The carry-in takes the free bit 0 of the first
  // carry vector. With no carry-in the sign is set exactly when
  // F * total <= 256 * energy, and with one it is clear exactly when
  // F * total >= 256 * energy.
  function automatic logic [2*PRODUCT_BITS-1:0] fraction_terms(input logic [7:0] fraction, input sum_t total, input sum_t energy, input logic carry_in);
    logic [8:0][PRODUCT_BITS-1:0] term;
    product_t s0, c0, s1, c1, s2, c2, s3, c3, s4, c4, s5, c5, s6, c6;
    for (int i = 0; i < 8; i++) begin
      term[i] = fraction[i] ? (PRODUCT_BITS'(total) << i) : '0;
    end
    term[8] = ~(PRODUCT_BITS'(energy) << 8);
    {c0, s0} = compress_product(term[0], term[1], term[2]);
    c0[0] = carry_in;
    {c1, s1} = compress_product(term[3], term[4], term[5]);
    {c2, s2} = compress_product(term[6], term[7], term[8]);
    {c3, s3} = compress_product(s0, c0, s1);
    {c4, s4} = compress_product(c1, s2, c2);
    {c5, s5} = compress_product(s3, c3, s4);
    {c6, s6} = compress_product(s5, c5, c4);
    return {c6, s6};
  endfunction

  // SETTING REGISTERS
  logic [2:0]  et_shift_setting;
  sum_t        thr_min_setting;
  sum_t        thr_prompt_setting;
  sum_t        thr_delayed_setting;
  logic [23:0] fractions_setting;

  always_ff @(posedge clk) begin
    if (rst_config) begin
      et_shift_setting <= '0;
      thr_min_setting <= '0;
      thr_prompt_setting <= '0;
      thr_delayed_setting <= '0;
      fractions_setting <= '0;
    end else begin
      if (tower_write[0]) et_shift_setting <= reg_wdata[2:0];
      if (tower_write[1]) thr_min_setting <= reg_wdata[18:0];
      if (tower_write[2]) thr_prompt_setting <= reg_wdata[18:0];
      if (tower_write[3]) thr_delayed_setting <= reg_wdata[18:0];
      if (tower_write[4]) fractions_setting <= reg_wdata[23:0];
    end
  end

  assign et_shift_value = et_shift_setting;
  assign thr_min_value = thr_min_setting;
  assign thr_prompt_value = thr_prompt_setting;
  assign thr_delayed_value = thr_delayed_setting;
  assign fractions_value = fractions_setting;

  // FIRST SLOT AND ACTIVE SETTINGS
  // Each setting switches at the edge that brings slot 0 of a crossing into
  // the logic that reads it: the fractions behind TS2 (start of c0+8), the
  // rest behind TS3 (start of c0+9).
  logic       first_ts1;
  logic       first_ts2;
  logic [7:0] f_deep;
  logic [7:0] f_low;
  logic [7:0] f_delayed;
  logic [2:0] et_shift;
  sum_t       thr_min;
  sum_t       thr_prompt;
  sum_t       thr_delayed;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_ts1 <= 1'b0;
      first_ts2 <= 1'b0;
      f_deep <= '0;
      f_low <= '0;
      f_delayed <= '0;
      et_shift <= '0;
      thr_min <= '0;
      thr_prompt <= '0;
      thr_delayed <= '0;
    end else begin
      first_ts1 <= xb2_first;
      first_ts2 <= first_ts1;
      if (first_ts1) begin
        f_deep <= fractions_setting[7:0];
        f_low <= fractions_setting[15:8];
        f_delayed <= fractions_setting[23:16];
      end
      if (first_ts2) begin
        et_shift <= et_shift_setting;
        thr_min <= thr_min_setting;
        thr_prompt <= thr_prompt_setting;
        thr_delayed <= thr_delayed_setting;
      end
    end
  end

  // TS1: DEPTH SUMS AS CARRY-SAVE TERMS
  // Of each pair only sum[17:0] and carry[17:2] can be set, since eight
  // 16-bit terms stay below 2^19. The other bits are not stored.
  logic [T-1:0][3:0][DEPTHS-1:0][SUM_BITS-1:0] energy;
  logic [T-1:0][3:0][2*SUM_BITS-1:0]           tree;
  logic [T-1:0][3:0][17:0]                     sum_ts1;
  logic [T-1:0][3:0][17:2]                     carry_ts1;
  logic [T-1:0]                                enable_ts1;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      for (int d = 0; d < DEPTHS; d++) begin
        energy[k][TOTAL][d] = SUM_BITS'(xb_word[18*(8*k+d) +: 16]);
        energy[k][DEEP][d] = (3'(d) >= xb_first_deep[3*k +: 3]) ? energy[k][TOTAL][d] : '0;
        energy[k][PROMPT][d] = xb_word[18*(8*k+d) + 16] ? energy[k][TOTAL][d] : '0;
        energy[k][DELAYED][d] = xb_word[18*(8*k+d) + 17] ? energy[k][TOTAL][d] : '0;
      end
      for (int n = 0; n < 4; n++) begin
        tree[k][n] = tree_8(energy[k][n]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_ts1 <= '0;
      carry_ts1 <= '0;
      enable_ts1 <= '0;
    end else begin
      for (int k = 0; k < T; k++) begin
        for (int n = 0; n < 4; n++) begin
          sum_ts1[k][n] <= tree[k][n][17:0];
          carry_ts1[k][n] <= tree[k][n][SUM_BITS+2 +: 16];
        end
      end
      enable_ts1 <= xb_enable;
    end
  end

  // TS2: RESOLVED SUMS
  logic [T-1:0][3:0][SUM_BITS-1:0] sum_ts2;
  logic [T-1:0]                    enable_ts2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_ts2 <= '0;
      enable_ts2 <= '0;
    end else begin
      for (int k = 0; k < T; k++) begin
        for (int n = 0; n < 4; n++) begin
          sum_ts2[k][n] <= SUM_BITS'(sum_ts1[k][n]) + SUM_BITS'({carry_ts1[k][n], 2'b00});
        end
      end
      enable_ts2 <= enable_ts1;
    end
  end

  // TS3: FRACTION PRODUCTS AS CARRY-SAVE TERMS
  // Bits 1:0 of the carry vector are always zero, so bits 1:0 of the sum
  // never reach the sign and neither is stored.
  logic [T-1:0][2:0][2*PRODUCT_BITS-1:0] fraction;
  logic [T-1:0][2:0][PRODUCT_BITS-1:2]   fraction_sum_ts3;
  logic [T-1:0][2:0][PRODUCT_BITS-1:2]   fraction_carry_ts3;
  logic [T-1:0][SUM_BITS-1:0]            total_ts3;
  logic [T-1:0][SUM_BITS-1:0]            prompt_ts3;
  logic [T-1:0][SUM_BITS-1:0]            delayed_ts3;
  logic [T-1:0]                          enable_ts3;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      fraction[k][FRACTION_DEEP] = fraction_terms(f_deep, sum_ts2[k][TOTAL], sum_ts2[k][DEEP], 1'b0);
      fraction[k][FRACTION_LOW] = fraction_terms(f_low, sum_ts2[k][TOTAL], sum_ts2[k][DEEP], 1'b1);
      fraction[k][FRACTION_DELAYED] = fraction_terms(f_delayed, sum_ts2[k][TOTAL], sum_ts2[k][DELAYED], 1'b0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fraction_sum_ts3 <= '0;
      fraction_carry_ts3 <= '0;
      total_ts3 <= '0;
      prompt_ts3 <= '0;
      delayed_ts3 <= '0;
      enable_ts3 <= '0;
    end else begin
      for (int k = 0; k < T; k++) begin
        for (int n = 0; n < 3; n++) begin
          fraction_sum_ts3[k][n] <= fraction[k][n][PRODUCT_BITS-1:2];
          fraction_carry_ts3[k][n] <= fraction[k][n][2*PRODUCT_BITS-1:PRODUCT_BITS+2];
        end
        total_ts3[k] <= sum_ts2[k][TOTAL];
        prompt_ts3[k] <= sum_ts2[k][PROMPT];
        delayed_ts3[k] <= sum_ts2[k][DELAYED];
      end
      enable_ts3 <= enable_ts2;
    end
  end

  // TQ: COMPARES AND COMPRESSION
  logic [T-1:0][2:0][PRODUCT_BITS-1:2] difference;
  logic [T-1:0][5:0]                   compare;
  logic [T-1:0][SUM_BITS-1:0]          shifted_total;
  logic [T-1:0][9:0]                   et_next;
  logic [T-1:0][5:0]                   fg_tq;
  logic [T-1:0][9:0]                   et_tq;
  logic [T-1:0]                        enable_tq;

  always_comb begin
    for (int k = 0; k < T; k++) begin
      for (int n = 0; n < 3; n++) begin
        difference[k][n] = fraction_sum_ts3[k][n] + fraction_carry_ts3[k][n];
      end
      compare[k][0] = total_ts3[k] > thr_min;
      compare[k][1] = difference[k][FRACTION_DEEP][PRODUCT_BITS-1];
      compare[k][2] = ~difference[k][FRACTION_LOW][PRODUCT_BITS-1];
      compare[k][3] = prompt_ts3[k] > thr_prompt;
      compare[k][4] = delayed_ts3[k] > thr_delayed;
      compare[k][5] = difference[k][FRACTION_DELAYED][PRODUCT_BITS-1];
      shifted_total[k] = total_ts3[k] >> et_shift;
      et_next[k] = (shifted_total[k] > SUM_BITS'(1023)) ? 10'd1023 : shifted_total[k][9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fg_tq <= '0;
      et_tq <= '0;
      enable_tq <= '0;
    end else begin
      fg_tq <= compare;
      et_tq <= et_next;
      enable_tq <= enable_ts3;
    end
  end

  // TWR: TOWER WORDS
  logic [T-1:0][15:0] tower_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      tower_word <= '0;
    end else begin
      for (int k = 0; k < T; k++) begin
        if (enable_tq[k]) begin
          tower_word[k] <= {fg_tq[k] & {6{fg_tq[k][0]}}, et_tq[k]};
        end else begin
          tower_word[k] <= '0;
        end
      end
    end
  end

  assign twr = tower_word;

endmodule
