// Routes the lane words of the current and previous slot to the depth positions of the towers.
module geometry_crossbar #(
  parameter int TOWERS_PER_CYCLE = 3
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic [12*18-1:0]                      lin_word,
  input  logic [11:0]                           lin_valid,
  input  logic                                  lin_first,
  input  logic                                  map_read,
  input  logic [5:0]                            map_addr,
  input  logic                                  map_grant,
  input  logic                                  ram_we,
  input  logic [7:0]                            ram_addr,
  input  logic [255:0]                          ram_wdata,
  output logic [255:0]                          map_rdata,
  output logic [8*TOWERS_PER_CYCLE*18-1:0]      xb_word,
  output logic [3*TOWERS_PER_CYCLE-1:0]         xb_first_deep,
  output logic [TOWERS_PER_CYCLE-1:0]           xb_enable
);

  localparam int T = TOWERS_PER_CYCLE;
  localparam int LANES = 12;
  localparam int POSITIONS = 8 * T;
  localparam int TOWER_FIELDS = 5 * POSITIONS;

  logic         map_ce;
  logic         map_we;
  logic [5:0]   map_address;

  logic [POSITIONS-1:0][LANES-1:0] lane_decode;
  logic [POSITIONS-1:0]            previous_decode;

  logic [POSITIONS-1:0][LANES-1:0] lane_select;       // one-hot, zero for codes 24 to 31
  logic [POSITIONS-1:0]            previous_select;
  logic [T-1:0][2:0]               first_deep_select;
  logic [T-1:0]                    enable_select;

  logic [LANES-1:0][17:0]          current_word;      // XIN
  logic [LANES-1:0][17:0]          previous_word;     // history, previous slot

  logic [POSITIONS-1:0][17:0]      current_pick;
  logic [POSITIONS-1:0][17:0]      previous_pick;
  logic [POSITIONS-1:0][17:0]      current_level1;    // XB1
  logic [POSITIONS-1:0][17:0]      previous_level1;
  logic [POSITIONS-1:0]            previous_level1_use;
  logic [T-1:0][2:0]               first_deep_level1;
  logic [T-1:0]                    enable_level1;

  logic [POSITIONS-1:0][17:0]      word_level2;       // XB2
  logic [T-1:0][2:0]               first_deep_level2;
  logic [T-1:0]                    enable_level2;

  // MAP SRAM
  // The ring access only gets a grant at an edge with no map read.
  assign map_ce = map_read | map_grant;
  assign map_we = map_grant & ram_we;
  assign map_address = map_grant ? ram_addr[5:0] : map_addr;

  map_sram u_map (
    .clk   (clk),
    .ce    (map_ce),
    .we    (map_we),
    .addr  (map_address),
    .wdata (ram_wdata),
    .rdata (map_rdata)
  );

  // SELECT DECODE
  // Codes 0 to 11 take the current word of a lane, codes 12 to 23 the
  // previous one. The lane decode is shared by both halves of level 1.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_decode[p][l] = (map_rdata[5*p +: 5] == 5'(l)) | (map_rdata[5*p +: 5] == 5'(l + LANES));
      end
      previous_decode[p] = (map_rdata[5*p +: 5] >= 5'(LANES)) & (map_rdata[5*p +: 5] < 5'(2 * LANES));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_select <= '0;
      previous_select <= '0;
      first_deep_select <= '0;
      enable_select <= '0;
    end else begin
      lane_select <= lane_decode;
      previous_select <= previous_decode;
      for (int k = 0; k < T; k++) begin
        first_deep_select[k] <= map_rdata[TOWER_FIELDS + 4*k +: 3];
        enable_select[k] <= map_rdata[TOWER_FIELDS + 4*k + 3];
      end
    end
  end

  // INPUT AND HISTORY
  // Words of empty or masked lanes enter as zero. The history loads zero
  // with slot 0, so slot 0 never sees the previous crossing.
  always_ff @(posedge clk) begin
    if (rst) begin
      current_word <= '0;
      previous_word <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        current_word[l] <= lin_valid[l] ? lin_word[18*l +: 18] : 18'd0;
      end
      previous_word <= lin_first ? '0 : current_word;
    end
  end

  // LEVEL 1
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      current_pick[p] = '0;
      previous_pick[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        current_pick[p] = current_pick[p] | ({18{lane_select[p][l]}} & current_word[l]);
        previous_pick[p] = previous_pick[p] | ({18{lane_select[p][l]}} & previous_word[l]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_level1 <= '0;
      previous_level1 <= '0;
      previous_level1_use <= '0;
      first_deep_level1 <= '0;
      enable_level1 <= '0;
    end else begin
      current_level1 <= current_pick;
      previous_level1 <= previous_pick;
      previous_level1_use <= previous_select;
      first_deep_level1 <= first_deep_select;
      enable_level1 <= enable_select;
    end
  end

  // LEVEL 2
  always_ff @(posedge clk) begin
    if (rst) begin
      word_level2 <= '0;
      first_deep_level2 <= '0;
      enable_level2 <= '0;
    end else begin
      for (int p = 0; p < POSITIONS; p++) begin
        word_level2[p] <= previous_level1_use[p] ? previous_level1[p] : current_level1[p];
      end
      first_deep_level2 <= first_deep_level1;
      enable_level2 <= enable_level1;
    end
  end

  assign xb_word = word_level2;
  assign xb_first_deep = first_deep_level2;
  assign xb_enable = enable_level2;

endmodule
