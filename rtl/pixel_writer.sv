// ===========================================================================
// pixel_writer.sv  Pixel bank writes, written-word lists, stale clearing
// ===========================================================================

module pixel_writer
  import portofino_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         test_mode,

  input  logic                         rd_valid,
  input  logic [PIX_WORD_W-1:0]        rd_word,
  output logic                         rd_pop,

  output logic [SEQ_W-1:0]             closed_seq,
  input  logic [SEQ_W-1:0]             done_seq,

  output logic [BANKS-1:0]             wr_en,
  output logic [BANKS-1:0][ADDR_W-1:0] wr_addr,
  output logic [BANKS-1:0][DATA_W-1:0] wr_data,

  output logic                         clear_done,
  output logic [GAP_W-1:0]             discard_inc,
  output logic [2:0]                   collision_inc
);

  localparam int RING    = 8;
  localparam int SLOT_W  = 3;
  localparam int BANK_W  = 4;
  localparam int INDEX_W = 5;
  localparam int RANK_W  = 3;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [INDEX_W-1:0] word_index(input logic [7:0] group);
    return INDEX_W'(group / 8'd10);
  endfunction

  function automatic logic [BANK_W-1:0] bank_of(input logic [7:0] group);
    return BANK_W'(group % 8'd10);
  endfunction

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2*i]} + {1'b0, pair[2*i+1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Bank clear after reset and flush
  // ---------------------------------------------------------------------------

  logic [ADDR_W-1:0] init_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_addr  <= '0;
      clear_done <= 1'b0;
    end else if (flush) begin
      init_addr  <= '0;
      clear_done <= 1'b0;
    end else if (!clear_done) begin
      init_addr  <= init_addr + 1'b1;
      clear_done <= (init_addr == '1);
    end
  end

  // ---------------------------------------------------------------------------
  // Ring guard and pop
  // ---------------------------------------------------------------------------

  logic [SEQ_W-1:0] pop_seq;
  logic [SEQ_W-1:0] clear_seq;
  logic [SEQ_W-1:0] ring_lead;
  logic             ring_room;
  logic             decode_valid;
  logic             decode_ready;
  logic             decode_advance;

  // clear_seq trails done_seq and moves past a sequence only once the list of
  // its slot is empty. A lead below 8 therefore means that the previous
  // occupant of slot pop_seq[2:0] has been read and its words cleared.
  assign ring_lead    = pop_seq - clear_seq;
  assign ring_room    = !ring_lead[SEQ_W-1];
  assign decode_ready = !decode_valid || decode_advance;
  assign rd_pop       = clear_done && rd_valid && ring_room && decode_ready;

  // ---------------------------------------------------------------------------
  // Slot decode
  // ---------------------------------------------------------------------------

  logic [2:0]                        pop_position;
  logic [GAP_W-1:0]                  pop_gap;
  logic [CLUSTERS-1:0][9:0]          slot_column;
  logic [CLUSTERS-1:0]               slot_present;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] same_group;
  logic [CLUSTERS-1:0][CLUSTERS-1:0] same_column;
  logic [CLUSTERS-1:0]               slot_collided;
  logic [CLUSTERS-1:0]               slot_kept;
  logic [CLUSTERS-1:0]               slot_leader;
  logic [CLUSTERS-1:0][BANK_W-1:0]   slot_bank;
  logic [CLUSTERS-1:0][INDEX_W-1:0]  slot_index;

  assign pop_position = rd_word[BUS_W +: 3];
  assign pop_gap      = rd_word[WORD_W +: GAP_W];

  // Columns 960 to 1023 are exactly those with bits [9:6] all set
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      slot_column[k]  = rd_word[16*k+5 +: 10];
      slot_present[k] = rd_word[16*k+15] && (slot_column[k][9:6] != 4'hF);
      slot_bank[k]    = bank_of(slot_column[k][9:2]);
      slot_index[k]   = word_index(slot_column[k][9:2]);
    end
  end

  // Earlier slots in the same group or column
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int j = 0; j < CLUSTERS; j++) begin
        same_group[k][j]  = (j < k) && (slot_column[k][9:2] == slot_column[j][9:2]);
        same_column[k][j] = same_group[k][j] && (slot_column[k][1:0] == slot_column[j][1:0]);
      end
    end
  end

  // Lower slot wins a column, first kept slot of a group leads it
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      slot_collided[k] = slot_present[k] && |(slot_present & same_column[k]);
      slot_kept[k]     = slot_present[k] && !slot_collided[k];
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      slot_leader[k] = slot_kept[k] && !(|(slot_kept & same_group[k]));
    end
  end

  // ---------------------------------------------------------------------------
  // Decode stage
  // ---------------------------------------------------------------------------

  logic [SEQ_W-1:0]                 decode_seq;
  logic [CLUSTERS-1:0]              decode_kept;
  logic [CLUSTERS-1:0]              decode_leader;
  logic [CLUSTERS-1:0]              decode_collided;
  logic [CLUSTERS-1:0][BANK_W-1:0]  decode_bank;
  logic [CLUSTERS-1:0][INDEX_W-1:0] decode_index;
  logic [CLUSTERS-1:0][1:0]         decode_place;
  logic [CLUSTERS-1:0][4:0]         decode_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_seq         <= '0;
      decode_valid    <= 1'b0;
      decode_seq      <= '0;
      decode_kept     <= '0;
      decode_leader   <= '0;
      decode_collided <= '0;
    end else if (flush) begin
      pop_seq         <= '0;
      decode_valid    <= 1'b0;
      decode_seq      <= '0;
      decode_kept     <= '0;
      decode_leader   <= '0;
      decode_collided <= '0;
    end else if (rd_pop) begin
      pop_seq         <= pop_seq + 1'b1;
      decode_valid    <= 1'b1;
      decode_seq      <= pop_seq;
      decode_kept     <= slot_kept;
      decode_leader   <= slot_leader;
      decode_collided <= slot_collided;
    end else if (decode_advance) begin
      decode_valid    <= 1'b0;
    end
  end

  // The slot fields load through clock gates, two slots a gate. A flush
  // leaves them, since the kept and leader bits that qualify them are cleared.
  for (genvar g = 0; g < CLUSTERS / 2; g++) begin : g_decode
    logic                     decode_clk;
    logic [1:0][BANK_W-1:0]   bank_q;
    logic [1:0][INDEX_W-1:0]  index_q;
    logic [1:0][1:0]          place_q;
    logic [1:0][4:0]          entry_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (rd_pop),
      .test_mode (test_mode),
      .gclk      (decode_clk)
    );

    always_ff @(posedge decode_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q  <= '0;
        index_q <= '0;
        place_q <= '0;
        entry_q <= '0;
      end else begin
        for (int k = 0; k < 2; k++) begin
          bank_q[k]  <= slot_bank[2*g+k];
          index_q[k] <= slot_index[2*g+k];
          place_q[k] <= slot_column[2*g+k][1:0];
          entry_q[k] <= rd_word[16*(2*g+k) +: 5];
        end
      end
    end

    assign decode_bank[2*g +: 2]  = bank_q;
    assign decode_index[2*g +: 2] = index_q;
    assign decode_place[2*g +: 2] = place_q;
    assign decode_entry[2*g +: 2] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Per-bank schedule
  // ---------------------------------------------------------------------------

  // Groups of one bank are written in increasing word index, one a cycle, so
  // the rank of a slot is the number of leading groups below it in its bank.
  // Slots of one group get the same rank and are merged into one word.
  logic [CLUSTERS-1:0][CLUSTERS-1:0] below_in_bank;
  logic [CLUSTERS-1:0][RANK_W-1:0]   slot_rank;

  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      for (int i = 0; i < CLUSTERS; i++) begin
        below_in_bank[j][i] = decode_leader[i]
                           && (decode_bank[i] == decode_bank[j])
                           && (decode_index[i] < decode_index[j]);
      end
      slot_rank[j] = RANK_W'(count_ones(below_in_bank[j]));
    end
  end

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------

  logic                             sched_valid;
  logic [SEQ_W-1:0]                 sched_seq;
  logic [RANK_W-1:0]                sched_step;
  logic [CLUSTERS-1:0]              sched_kept;
  logic [CLUSTERS-1:0]              sched_leader;
  logic [CLUSTERS-1:0][BANK_W-1:0]  sched_bank;
  logic [CLUSTERS-1:0][INDEX_W-1:0] sched_index;
  logic [CLUSTERS-1:0][1:0]         sched_place;
  logic [CLUSTERS-1:0][4:0]         sched_entry;
  logic [CLUSTERS-1:0][RANK_W-1:0]  sched_rank;
  logic [CLUSTERS-1:0]              sched_later;
  logic                             sched_first;
  logic                             sched_last;

  always_comb begin
    for (int j = 0; j < CLUSTERS; j++) begin
      sched_later[j] = sched_kept[j] && (sched_rank[j] > sched_step);
    end
  end

  assign sched_first    = sched_valid && (sched_step == '0);
  assign sched_last     = sched_valid && !(|sched_later);
  assign decode_advance = decode_valid && (!sched_valid || sched_last);

  // The next crossing is loaded in the cycle that writes the last words of
  // the current one, so consecutive crossings leave no idle cycle between them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_valid  <= 1'b0;
      sched_seq    <= '0;
      sched_step   <= '0;
      sched_kept   <= '0;
      sched_leader <= '0;
    end else if (flush) begin
      sched_valid  <= 1'b0;
      sched_seq    <= '0;
      sched_step   <= '0;
      sched_kept   <= '0;
      sched_leader <= '0;
    end else if (decode_advance) begin
      sched_valid  <= 1'b1;
      sched_seq    <= decode_seq;
      sched_step   <= '0;
      sched_kept   <= decode_kept;
      sched_leader <= decode_leader;
    end else if (sched_last) begin
      sched_valid  <= 1'b0;
    end else if (sched_valid) begin
      sched_step   <= sched_step + 1'b1;
    end
  end

  for (genvar g = 0; g < CLUSTERS / 2; g++) begin : g_sched
    logic                     sched_clk;
    logic [1:0][BANK_W-1:0]   bank_q;
    logic [1:0][INDEX_W-1:0]  index_q;
    logic [1:0][1:0]          place_q;
    logic [1:0][4:0]          entry_q;
    logic [1:0][RANK_W-1:0]   rank_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (decode_advance),
      .test_mode (test_mode),
      .gclk      (sched_clk)
    );

    always_ff @(posedge sched_clk or negedge rst_n) begin
      if (!rst_n) begin
        bank_q  <= '0;
        index_q <= '0;
        place_q <= '0;
        entry_q <= '0;
        rank_q  <= '0;
      end else begin
        bank_q  <= decode_bank[2*g +: 2];
        index_q <= decode_index[2*g +: 2];
        place_q <= decode_place[2*g +: 2];
        entry_q <= decode_entry[2*g +: 2];
        rank_q  <= slot_rank[2*g +: 2];
      end
    end

    assign sched_bank[2*g +: 2]  = bank_q;
    assign sched_index[2*g +: 2] = index_q;
    assign sched_place[2*g +: 2] = place_q;
    assign sched_entry[2*g +: 2] = entry_q;
    assign sched_rank[2*g +: 2]  = rank_q;
  end

  // ---------------------------------------------------------------------------
  // Crossing words
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][CLUSTERS-1:0] write_hit;
  logic [BANKS-1:0]               cross_en;
  logic [BANKS-1:0][INDEX_W-1:0]  cross_index;
  logic [BANKS-1:0][DATA_W-1:0]   cross_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      cross_index[b] = '0;
      cross_data[b]  = '0;
      for (int j = 0; j < CLUSTERS; j++) begin
        write_hit[b][j] = sched_valid
                       && sched_kept[j]
                       && (sched_rank[j] == sched_step)
                       && (sched_bank[j] == BANK_W'(b));
        if (write_hit[b][j]) begin
          cross_index[b] = cross_index[b] | sched_index[j];
        end
        for (int p = 0; p < 4; p++) begin
          if (write_hit[b][j] && (sched_place[j] == 2'(p))) begin
            cross_data[b][8*p +: 8] = {1'b1, sched_seq[SEQ_W-1], sched_entry[j], 1'b0};
          end
        end
      end
      cross_en[b] = |write_hit[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Written-word lists
  // ---------------------------------------------------------------------------

  logic [RING-1:0][CLUSTERS-1:0]              list_valid;
  logic [RING-1:0][CLUSTERS-1:0][BANK_W-1:0]  list_bank;
  logic [RING-1:0][CLUSTERS-1:0][INDEX_W-1:0] list_index;
  logic [RING-1:0]                            list_load;

  // ---------------------------------------------------------------------------
  // Stale clearing
  // ---------------------------------------------------------------------------

  // Once every lookup of the crossing held in a slot has sampled, all of its
  // words are cleared, not only those that the next crossing will not
  // rewrite. Nothing reads the slot between that point and its next opening,
  // so the extra writes are harmless, and no set difference against the next
  // crossing has to be kept.
  //
  // The lists of two consecutive sequences are cleared side by side, because
  // with one list at a time the clearing rather than the writing limits the
  // crossing rate at saturation.
  localparam int LISTS = 2;

  logic [LISTS-1:0][SEQ_W-1:0]                 clear_lag;
  logic [LISTS-1:0]                            clear_open;
  logic [LISTS-1:0][SLOT_W-1:0]                clear_slot;
  logic [LISTS-1:0][CLUSTERS-1:0]              stale_valid;
  logic [LISTS-1:0][CLUSTERS-1:0][BANK_W-1:0]  stale_bank;
  logic [LISTS-1:0][CLUSTERS-1:0][INDEX_W-1:0] stale_index;
  logic [BANKS-1:0][LISTS*CLUSTERS-1:0]        stale_hit;
  logic [BANKS-1:0][LISTS*CLUSTERS-1:0]        stale_pick;
  logic [BANKS-1:0]                            stale_en;
  logic [BANKS-1:0][ADDR_W-1:0]                stale_addr;
  logic [LISTS-1:0][CLUSTERS-1:0]              stale_cleared;
  logic [LISTS-1:0]                            list_finished;

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      clear_lag[l]     = done_seq - clear_seq - SEQ_W'(l);
      clear_open[l]    = (clear_lag[l] != '0) && (clear_lag[l] <= SEQ_W'(RING));
      clear_slot[l]    = clear_seq[SLOT_W-1:0] + SLOT_W'(l);
      stale_valid[l]   = clear_open[l] ? list_valid[clear_slot[l]] : '0;
      stale_bank[l]    = list_bank[clear_slot[l]];
      stale_index[l]   = list_index[clear_slot[l]];
    end
  end

  // Oldest listed word of each bank, on cycles without a crossing word
  always_comb begin
    stale_cleared = '0;
    for (int b = 0; b < BANKS; b++) begin
      stale_addr[b] = '0;
      for (int l = 0; l < LISTS; l++) begin
        for (int e = 0; e < CLUSTERS; e++) begin
          stale_hit[b][l*CLUSTERS+e] = stale_valid[l][e] && (stale_bank[l][e] == BANK_W'(b));
        end
      end
      for (int l = 0; l < LISTS; l++) begin
        for (int e = 0; e < CLUSTERS; e++) begin
          stale_pick[b][l*CLUSTERS+e] = stale_hit[b][l*CLUSTERS+e] && !cross_en[b];
          for (int f = 0; f < l*CLUSTERS+e; f++) begin
            stale_pick[b][l*CLUSTERS+e] = stale_pick[b][l*CLUSTERS+e] && !stale_hit[b][f];
          end
          if (stale_pick[b][l*CLUSTERS+e]) begin
            stale_addr[b]       = stale_addr[b] | {clear_slot[l], stale_index[l][e]};
            stale_cleared[l][e] = 1'b1;
          end
        end
      end
      stale_en[b] = |stale_pick[b];
    end
  end

  // Banks and indices of a list load through two clock gates a slot. Only
  // the valid bits are cleared by a flush.
  always_comb begin
    for (int s = 0; s < RING; s++) begin
      list_load[s] = sched_first && (sched_seq[SLOT_W-1:0] == SLOT_W'(s));
    end
  end

  for (genvar s = 0; s < RING; s++) begin : g_list
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic                    list_clk;
      logic [3:0][BANK_W-1:0]  bank_q;
      logic [3:0][INDEX_W-1:0] index_q;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (list_load[s]),
        .test_mode (test_mode),
        .gclk      (list_clk)
      );

      always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
          bank_q  <= '0;
          index_q <= '0;
        end else begin
          bank_q  <= sched_bank[4*h +: 4];
          index_q <= sched_index[4*h +: 4];
        end
      end

      assign list_bank[s][4*h +: 4]  = bank_q;
      assign list_index[s][4*h +: 4] = index_q;
    end
  end

  always_comb begin
    for (int l = 0; l < LISTS; l++) begin
      list_finished[l] = clear_open[l] && !(|(stale_valid[l] & ~stale_cleared[l]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_seq  <= '0;
      list_valid <= '0;
    end else if (flush) begin
      clear_seq  <= '0;
      list_valid <= '0;
    end else begin
      if (list_finished[0] && list_finished[1]) begin
        clear_seq <= clear_seq + SEQ_W'(2);
      end else if (list_finished[0]) begin
        clear_seq <= clear_seq + 1'b1;
      end
      for (int s = 0; s < RING; s++) begin
        if (list_load[s]) begin
          list_valid[s] <= sched_leader;
        end else begin
          for (int l = 0; l < LISTS; l++) begin
            if (clear_slot[l] == SLOT_W'(s)) begin
              list_valid[s] <= list_valid[s] & ~stale_cleared[l];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port A and close
  // ---------------------------------------------------------------------------

  // Port A is driven from the write stage, and the bank wrapper's port
  // registers are its only register stage. The last words of a crossing are
  // presented while sched_last is 1, and the SRAM writes them at the end of
  // the next cycle. closed_seq moves at that same edge, so the first read of
  // the crossing reaches the SRAM at least three cycles after the write.
  logic write_last;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      wr_en[b]   = !flush && (!clear_done || cross_en[b] || stale_en[b]);
      wr_data[b] = cross_data[b];
      if (!clear_done) begin
        wr_addr[b] = init_addr;
      end else if (cross_en[b]) begin
        wr_addr[b] = {sched_seq[SLOT_W-1:0], cross_index[b]};
      end else if (stale_en[b]) begin
        wr_addr[b] = stale_addr[b];
      end else begin
        wr_addr[b] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_last <= 1'b0;
      closed_seq <= '0;
    end else if (flush) begin
      write_last <= 1'b0;
      closed_seq <= '0;
    end else begin
      write_last <= sched_last;
      if (write_last) begin
        closed_seq <= closed_seq + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter increments
  // ---------------------------------------------------------------------------

  logic       first_pop;
  logic [2:0] collision_count;

  assign collision_count = 3'(count_ones(decode_collided));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_pop     <= 1'b1;
      discard_inc   <= '0;
      collision_inc <= '0;
    end else if (flush) begin
      first_pop     <= 1'b1;
      discard_inc   <= '0;
      collision_inc <= '0;
    end else begin
      if (rd_pop && first_pop) begin
        discard_inc <= GAP_W'(pop_position);
      end else if (rd_pop) begin
        discard_inc <= pop_gap;
      end else begin
        discard_inc <= '0;
      end
      if (rd_pop) begin
        first_pop <= 1'b0;
      end
      collision_inc <= decode_advance ? collision_count : 3'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring checks
  // ---------------------------------------------------------------------------

  logic [SEQ_W-1:0] write_lead;

  assign write_lead = sched_seq - done_seq;

  // Checked only after the bank clear, which also keeps reset out of them
  always @(posedge clk) begin
    if (clear_done && !flush) begin
      assert (!(|cross_en) || !write_lead[SEQ_W-1]);
      assert (!sched_first || (list_valid[sched_seq[SLOT_W-1:0]] == '0));
      assert (!(sched_first && |stale_cleared[0]) || (sched_seq[SLOT_W-1:0] != clear_slot[0]));
      assert (!(sched_first && |stale_cleared[1]) || (sched_seq[SLOT_W-1:0] != clear_slot[1]));
    end
  end

endmodule
