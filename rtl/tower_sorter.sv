// Keeps the 24 highest towers of each crossing in ET order.
module tower_sorter #(
  parameter int TOWERS_PER_CYCLE = 3
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic [16*TOWERS_PER_CYCLE-1:0] twr,
  input  logic                          twr_valid,
  input  logic                          twr_first,
  input  logic [4:0]                    twr_slot,
  output logic [24*23-1:0]              done_list
);

  localparam int T = TOWERS_PER_CYCLE;
  localparam int ENTRIES = 24;
  localparam int RANK_BITS = $clog2(T + 1);

  logic [ENTRIES-1:0][22:0] list;          // {fg, et, index}, entry 0 highest
  logic [ENTRIES-1:0][22:0] next_list;
  logic [ENTRIES-1:0][22:0] old_list;

  logic [T-1:0][9:0]  new_et;
  logic [T-1:0][22:0] new_entry;
  logic [6:0]         slot_base;

  logic [T-1:0][RANK_BITS-1:0] rank;
  logic [T-1:0][T-1:0]         order;      // order[j][k]: tower k is the j-th highest
  logic [T-1:0][22:0]          sorted_entry;

  logic [T-1:0][ENTRIES-1:0]   beats_raw;  // beats_raw[k][i]: tower k outranks old entry i
  logic [T:0][ENTRIES-1:0]     beats;      // by sorted tower, row T all zero

  logic [ENTRIES-1:0][T:0]     stay;       // stay[i][m]: old entry i moves down m places
  logic [T-1:0][ENTRIES-1:0]   land;       // land[j][q]: sorted tower j goes to entry q

  // NEW TOWERS
  assign slot_base = 7'(twr_slot) * 7'(T);

  always_comb begin
    for (int k = 0; k < T; k++) begin
      new_et[k] = twr_valid ? twr[16*k +: 10] : 10'd0;
      new_entry[k] = {twr[16*k+10 +: 6], new_et[k], slot_base + 7'(k)};
    end
  end

  // PRESORT
  // Equal ET keeps tower order, since the lower index ranks higher.
  always_comb begin
    for (int k = 0; k < T; k++) begin
      rank[k] = '0;
      for (int m = 0; m < T; m++) begin
        if (m < k && new_et[m] >= new_et[k]) begin
          rank[k] = rank[k] + 1'b1;
        end
        if (m > k && new_et[m] > new_et[k]) begin
          rank[k] = rank[k] + 1'b1;
        end
      end
    end

    for (int j = 0; j < T; j++) begin
      for (int k = 0; k < T; k++) begin
        order[j][k] = (rank[k] == RANK_BITS'(j));
      end
    end

    for (int j = 0; j < T; j++) begin
      sorted_entry[j] = '0;
      for (int k = 0; k < T; k++) begin
        sorted_entry[j] = sorted_entry[j] | ({23{order[j][k]}} & new_entry[k]);
      end
    end
  end

  // COMPARE AGAINST THE LIST
  // Compares run on the unsorted towers and are then permuted, so the
  // presort stays off the compare path. A new tower outranks a list entry
  // only with a strictly greater ET, because list entries came earlier.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      old_list[i] = twr_first ? 23'd0 : list[i];
    end

    for (int k = 0; k < T; k++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        beats_raw[k][i] = new_et[k] > old_list[i][16:7];
      end
    end

    beats = '0;
    for (int j = 0; j < T; j++) begin
      for (int k = 0; k < T; k++) begin
        beats[j] = beats[j] | ({ENTRIES{order[j][k]}} & beats_raw[k]);
      end
    end
  end

  // RANK SHIFTS AND POSITIONS
  // Every row and column of beats is a thermometer code. An old entry moves
  // down by the number of sorted towers that beat it, and sorted tower j
  // lands at j plus the number of entries that it does not beat.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      stay[i][0] = ~beats[0][i];
      for (int m = 1; m <= T; m++) begin
        stay[i][m] = beats[m-1][i] & ~beats[m][i];
      end
    end

    for (int j = 0; j < T; j++) begin
      for (int q = 0; q < ENTRIES; q++) begin
        if (q < j) begin
          land[j][q] = 1'b0;
        end else if (q == j) begin
          land[j][q] = beats[j][0];
        end else begin
          land[j][q] = beats[j][q-j] & ~beats[j][q-j-1];
        end
      end
    end
  end

  // NEXT LIST
  always_comb begin
    for (int q = 0; q < ENTRIES; q++) begin
      next_list[q] = '0;
      for (int m = 0; m <= T; m++) begin
        if (q >= m) begin
          next_list[q] = next_list[q] | ({23{stay[q-m][m]}} & old_list[q-m]);
        end
      end
      for (int j = 0; j < T; j++) begin
        next_list[q] = next_list[q] | ({23{land[j][q]}} & sorted_entry[j]);
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      list <= '0;
      done_list <= '0;
    end else begin
      list <= next_list;
      if (twr_first) begin
        done_list <= list;
      end
    end
  end

endmodule
