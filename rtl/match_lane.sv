// ===========================================================================
// match_lane.sv  Candidate checks and smallest residual
// ===========================================================================

module match_lane
  import portofino_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  input  logic                       in_valid,
  // The bank and column selects of the lookup serve only the crossbar.
  // verilator lint_off UNUSEDSIGNAL
  input  lookup_t                    in_lookup,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [CANDIDATES-1:0][7:0] in_entry,

  output logic                       out_valid,
  output result_t                    out_result
);

  // Bends run from -7 to +7, ordered by preference: 0, -1, +1, -2, +2 ...
  localparam int SLOTS = 15;

  // ---------------------------------------------------------------------------
  // Bend of a candidate
  // ---------------------------------------------------------------------------

  // Column k of a lookup sits at bend 2k + half + base_odd - 8.
  function automatic int bend_of(input int k, input logic half, input logic base_odd);
    return 2 * k + int'(half) + int'(base_odd) - 8;
  endfunction

  function automatic int slot_bend(input int slot);
    if (slot % 2 == 1) begin
      return -(slot + 1) / 2;
    end
    return slot / 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Candidate checks
  // ---------------------------------------------------------------------------

  logic [CANDIDATES-1:0] entry_ok;

  always_comb begin
    for (int k = 0; k < CANDIDATES; k++) begin
      logic       valid;
      logic       gen;
      logic       half;
      logic [3:0] row;
      int         bend;
      logic [3:0] magnitude;

      valid     = in_entry[k][7];
      gen       = in_entry[k][6];
      half      = in_entry[k][5];
      row       = in_entry[k][4:1];
      bend      = bend_of(k, half, in_lookup.base_odd);
      magnitude = 4'(bend < 0 ? -bend : bend);

      entry_ok[k] = valid
                  && gen == in_lookup.gen
                  && magnitude <= {1'b0, in_lookup.window}
                  && row >= in_lookup.row_first
                  && row <= in_lookup.row_last;
    end
  end

  logic                       check_valid;
  logic [CANDIDATES-1:0]      check_ok;
  logic [CANDIDATES-1:0]      check_half;
  logic [CANDIDATES-1:0][3:0] check_row;
  logic                       check_base_odd;
  logic [10:0]                check_position;
  logic [1:0]                 check_segment;
  logic [2:0]                 check_xing_pos;
  logic [2:0]                 check_strip_slot;
  logic                       check_fbuf;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (flush) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_ok         <= '0;
      check_half       <= '0;
      check_row        <= '0;
      check_base_odd   <= 1'b0;
      check_position   <= '0;
      check_segment    <= '0;
      check_xing_pos   <= '0;
      check_strip_slot <= '0;
      check_fbuf       <= 1'b0;
    end else begin
      check_ok         <= entry_ok;
      check_base_odd   <= in_lookup.base_odd;
      check_position   <= in_lookup.position;
      check_segment    <= in_lookup.segment;
      check_xing_pos   <= in_lookup.xing_pos;
      check_strip_slot <= in_lookup.strip_slot;
      check_fbuf       <= in_lookup.fbuf;
      for (int k = 0; k < CANDIDATES; k++) begin
        check_half[k] <= in_entry[k][5];
        check_row[k]  <= in_entry[k][4:1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Smallest residual
  // ---------------------------------------------------------------------------

  // Every candidate falls on its own bend, so the candidates are sorted into
  // bend slots and a fixed priority over the slots replaces a compare tree.
  logic [SLOTS-1:0]      slot_hit;
  logic [SLOTS-1:0]      slot_win;
  logic [CANDIDATES-1:0] candidate_win;
  logic                  best_hit;
  logic [3:0]            best_bend;
  logic [3:0]            best_row;

  always_comb begin
    slot_hit = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int k = 0; k < CANDIDATES; k++) begin
        if (bend_of(k, check_half[k], check_base_odd) == slot_bend(s)) begin
          slot_hit[s] |= check_ok[k];
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_win[s] = slot_hit[s] && !(|(slot_hit & SLOTS'((1 << s) - 1)));
    end
  end

  always_comb begin
    candidate_win = '0;
    for (int k = 0; k < CANDIDATES; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (bend_of(k, check_half[k], check_base_odd) == slot_bend(s)) begin
          candidate_win[k] |= slot_win[s];
        end
      end
    end
  end

  always_comb begin
    best_hit  = |slot_hit;
    best_bend = '0;
    best_row  = '0;
    for (int s = 0; s < SLOTS; s++) begin
      best_bend |= 4'(slot_bend(s)) & {4{slot_win[s]}};
    end
    for (int k = 0; k < CANDIDATES; k++) begin
      best_row |= check_row[k] & {4{candidate_win[k]}};
    end
  end

  // ---------------------------------------------------------------------------
  // Stub register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (flush) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= check_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_result <= '0;
    end else begin
      out_result.hit        <= best_hit;
      out_result.fbuf       <= check_fbuf;
      out_result.xing_pos   <= check_xing_pos;
      out_result.strip_slot <= check_strip_slot;
      out_result.position   <= check_position;
      out_result.bend       <= best_bend;
      out_result.row        <= best_row;
      out_result.segment    <= check_segment;
    end
  end

endmodule
