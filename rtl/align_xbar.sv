// ===========================================================================
// align_xbar.sv  Bank words to candidate columns per lane
// ===========================================================================

module align_xbar
  import portofino_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,

  input  logic [LANES-1:0]                      issue_valid,
  input  lookup_t [LANES-1:0]                   issue,
  input  logic [BANKS-1:0][DATA_W-1:0]          bank_rd_data,

  output logic [LANES-1:0]                      cand_valid,
  output lookup_t [LANES-1:0]                   cand_lookup,
  output logic [LANES-1:0][CANDIDATES-1:0][7:0] cand_entry
);

  localparam int GROUPS  = 3;
  localparam int ENTRIES = 4 * GROUPS;

  // ---------------------------------------------------------------------------
  // Delay line to the bank data
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]    delay1_valid;
  lookup_t [LANES-1:0] delay1_lookup;
  logic [LANES-1:0]    delay2_valid;
  lookup_t [LANES-1:0] delay2_lookup;
  logic [LANES-1:0]    delay3_valid;
  lookup_t [LANES-1:0] delay3_lookup;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_valid <= '0;
      delay2_valid <= '0;
      delay3_valid <= '0;
    end else if (flush) begin
      delay1_valid <= '0;
      delay2_valid <= '0;
      delay3_valid <= '0;
    end else begin
      delay1_valid <= issue_valid;
      delay2_valid <= delay1_valid;
      delay3_valid <= delay2_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay1_lookup <= '0;
      delay2_lookup <= '0;
      delay3_lookup <= '0;
    end else begin
      delay1_lookup <= issue;
      delay2_lookup <= delay1_lookup;
      delay3_lookup <= delay2_lookup;
    end
  end

  // ---------------------------------------------------------------------------
  // Select decode
  // ---------------------------------------------------------------------------

  // The selects are decoded to one-hot a cycle ahead of the bank data, so
  // that only AND-OR gates follow the long wires from the bank registers.
  logic [LANES-1:0][GROUPS-1:0][BANKS-1:0] group_select;
  logic [LANES-1:0][3:0]                   column_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_select  <= '0;
      column_select <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < GROUPS; g++) begin
          for (int b = 0; b < BANKS; b++) begin
            group_select[l][g][b] <= (int'(delay2_lookup[l].bank0) + g) % BANKS == b;
          end
        end
        for (int c = 0; c < 4; c++) begin
          column_select[l][c] <= delay2_lookup[l].col_sel == 2'(c);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group words and candidate columns
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][GROUPS-1:0][DATA_W-1:0]  group_word;
  logic [LANES-1:0][ENTRIES-1:0][7:0]        lane_entries;
  logic [LANES-1:0][CANDIDATES-1:0][7:0]     lane_candidates;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        group_word[l][g] = '0;
        for (int b = 0; b < BANKS; b++) begin
          group_word[l][g] |= bank_rd_data[b] & {DATA_W{group_select[l][g][b]}};
        end
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entries[l] = group_word[l];
      for (int k = 0; k < CANDIDATES; k++) begin
        lane_candidates[l][k] = '0;
        for (int c = 0; c < 4; c++) begin
          lane_candidates[l][k] |= lane_entries[l][c + k] & {8{column_select[l][c]}};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidate registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid <= '0;
    end else if (flush) begin
      cand_valid <= '0;
    end else begin
      cand_valid <= delay3_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_lookup <= '0;
      cand_entry  <= '0;
    end else begin
      cand_lookup <= delay3_lookup;
      cand_entry  <= lane_candidates;
    end
  end

endmodule
