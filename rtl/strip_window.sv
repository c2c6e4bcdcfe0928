// ===========================================================================
// strip_window.sv  Strip unpacker, eight-entry window and issue
// ===========================================================================

module strip_window
  import portofino_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         flush,
  input  logic                         test_mode,

  input  logic                         rd_valid,
  input  logic [STR_WORD_W-1:0]        rd_word,
  output logic                         rd_pop,

  input  param_set_t                   params,
  input  logic [SEQ_W-1:0]             closed_seq,
  output logic [SEQ_W-1:0]             done_seq,

  output logic [BANKS-1:0]             bank_rd_en,
  output logic [BANKS-1:0][ADDR_W-1:0] bank_rd_addr,
  output logic [LANES-1:0]             issue_valid,
  output lookup_t [LANES-1:0]          issue,
  output logic [1:0]                   lookup_inc,

  input  logic [1:0]                   fbuf_free,
  input  logic [1:0][7:0]              row_free,
  output logic                         frame_open_valid,
  output frame_open_t                  frame_open,
  output logic                         frame_close_valid,
  output frame_close_t                 frame_close
);

  // ---------------------------------------------------------------------------
  // Sizes and records
  // ---------------------------------------------------------------------------

  localparam int ENTRIES = 8;
  localparam int PAIRS   = ENTRIES * (ENTRIES - 1) / 2;

  // Offsets are held as d + 9, which makes (H + d + 9) div 8 the first group
  // plus two and keeps the precompute adder unsigned.
  typedef struct packed {
    logic [7:0]      chip_enable;
    logic [7:0][2:0] chip_window;
    logic [7:0][4:0] chip_shift;
    logic [1:0]      width_limit;
  } active_set_t;

  typedef struct packed {
    logic [10:0] shifted;
    logic [10:0] position;
    logic [1:0]  segment;
    logic [2:0]  window;
  } filtered_t;

  typedef struct packed {
    logic [2:0]  strip_slot;
    logic [10:0] position;
    logic [1:0]  segment;
    logic [2:0]  window;
    logic [3:0]  bank0;
    logic [4:0]  word0;
    logic [1:0]  col_sel;
    logic        base_odd;
  } cluster_t;

  localparam int STAGE_W = $bits(cluster_t) - 3;

  typedef struct packed {
    logic [3:0]  seq;
    logic [2:0]  xing_pos;
    logic        fbuf;
    cluster_t    cluster;
  } entry_t;

  // ---------------------------------------------------------------------------
  // Lookup tables
  // ---------------------------------------------------------------------------

  // Chip from H[10:4] (240 = 15 x 16), with bit 3 set while H <= 1919
  function automatic logic [3:0] chip_of(input logic [6:0] upper);
    logic [3:0] result;
    result = 4'd0;
    for (int k = 0; k < 8; k++) begin
      if (upper >= 7'(15 * k)) begin
        result = {1'b1, 3'(k)};
      end
    end
    if (upper >= 7'd120) begin
      result = 4'd0;
    end
    return result;
  endfunction

  // Floored {(y - 1) div 5, (y - 1) mod 5} for y = (g0 + 2) div 2. Because ten
  // is even, this gives the word index of g0 and half of its bank.
  function automatic logic [127:0][7:0] fifths_table();
    logic [127:0][7:0] table_value;
    for (int y = 0; y < 128; y++) begin
      int         quotient;
      logic [2:0] remainder;
      quotient = (y == 0) ? -1 : (y - 1) / 5;
      remainder = 3'(y - 1 - 5 * quotient);
      table_value[y] = {5'(quotient), remainder};
    end
    return table_value;
  endfunction

  localparam logic [127:0][7:0] FIFTHS = fifths_table();

  function automatic logic [9:0] first_bank(input logic [3:0] bank0);
    logic [9:0] result;
    result = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (bank0 == 4'(b)) begin
        result[b] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic logic [9:0] bank_mask(input logic [3:0] bank0);
    logic [9:0] first;
    first = first_bank(bank0);
    return first | {first[8:0], first[9]} | {first[7:0], first[9:8]};
  endfunction

  function automatic int pair(input int older, input int younger);
    return younger * (younger - 1) / 2 + older;
  endfunction

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------

  // unpack head and frames
  logic [3:0]           unpack_seq;
  logic                 frame_active;
  logic [7:0]           open_frame;
  logic                 open_fbuf;
  logic                 next_fbuf;
  logic                 restart_pending;
  active_set_t          active;
  logic [1:0][3:0][3:0] frame_first;
  logic [1:0][3:0][3:0] frame_last;
  logic [7:0]           record_frame;
  logic [7:0]           record_cap;
  logic [3:0]           record_tag;
  logic                 record_restart;
  logic [7:0]           head_frame;
  logic                 head_left_frame;
  logic                 head_new_frame;
  logic                 open_pending;
  logic                 take;

  // word stage
  logic                 word_valid;
  logic                 word_start;
  logic [3:0]           word_seq;
  logic [2:0]           word_xing;
  logic                 word_fbuf;
  logic [BUS_W-1:0]     word_slots;
  logic                 word_advance;
  logic [7:0]           word_keep;
  filtered_t [7:0]      word_filtered;

  // filter stage
  logic                 filter_valid;
  logic                 filter_start;
  logic [3:0]           filter_seq;
  logic [2:0]           filter_xing;
  logic                 filter_fbuf;
  logic [7:0]           filter_keep;
  filtered_t [7:0]      filter_slot;
  logic                 filter_any;
  logic                 filter_advance;
  logic [3:0]           filter_count;
  cluster_t [7:0]       filter_cluster;

  // frame counts
  logic                 count_active;
  logic                 count_fbuf;
  logic [6:0]           count_lookups;
  logic [3:0]           count_accepted;

  // staging list
  logic [7:0]           stage_valid;
  logic [7:0][STAGE_W-1:0] stage_body;
  logic [3:0]           stage_seq;
  logic [2:0]           stage_xing;
  logic                 stage_fbuf;
  logic [7:0][2:0]      stage_rank;
  logic [7:0]           stage_taken;
  logic                 stage_drained;
  logic                 stage_load;

  // window
  logic [7:0]           window_valid;
  logic [7:0]           window_ready;
  entry_t [7:0]         window_entry;
  logic [PAIRS-1:0]     conflict;
  logic [8:0]           window_count;
  logic [7:0]           merged_valid;
  logic [7:0]           merged_ready;
  entry_t [7:0]         merged_entry;
  logic [7:0][9:0]      merged_mask;
  logic [7:0][7:0]      merged_conflict;
  logic                 first_pick;
  logic [7:0]           second_open;
  logic [10:0]          second_before;
  logic [7:0]           second_pick;
  logic [7:0][7:0]      third_open;
  logic [7:0][10:0]     third_within;
  logic [7:0]           third_pick;
  logic [10:0]          third_before;
  logic [7:0][3:0]      shift;
  logic [7:0]           next_valid;
  logic [7:0]           next_ready;
  entry_t [7:0]         next_entry;
  logic [PAIRS-1:0]     next_conflict;

  // issue
  logic [LANES-1:0][7:0]        lane_pick;
  entry_t [LANES-1:0]           lane_entry;
  logic [LANES-1:0][2:0][4:0]   lane_word;
  logic [LANES-1:0][9:0]        lane_first;
  logic [LANES-1:0][9:0]        issue_first;
  logic [LANES-1:0][2:0][4:0]   issue_word;
  logic [LANES-1:0][2:0]        issue_slot;
  logic [LANES-1:0][9:0]        issue_mask;
  logic [3:0]                   oldest_seq;

  // ---------------------------------------------------------------------------
  // Unpack head
  // ---------------------------------------------------------------------------

  // A crossing after a gap of seven or more starts a frame even when its
  // frame number equals the open one, 256 frames on.
  assign head_frame      = rd_word[BUS_W + 3 +: 8];
  assign head_left_frame = rd_word[WORD_W];
  assign head_new_frame  = !frame_active || head_frame != open_frame || head_left_frame;

  // The framer's free flags trail an opening by a cycle, so a second frame
  // waits until the open of the first has been sent.
  assign open_pending = (word_valid && word_start) || (filter_valid && filter_start) || frame_open_valid;

  always_comb begin
    take = rd_valid && !flush && unpack_seq != closed_seq && (!word_valid || word_advance);
    if (head_new_frame && (open_pending || !fbuf_free[next_fbuf])) begin
      take = 1'b0;
    end
  end

  assign rd_pop = take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unpack_seq      <= '0;
      frame_active    <= 1'b0;
      open_frame      <= '0;
      open_fbuf       <= 1'b0;
      next_fbuf       <= 1'b0;
      restart_pending <= 1'b1;
    end else if (flush) begin
      unpack_seq      <= '0;
      frame_active    <= 1'b0;
      next_fbuf       <= 1'b0;
      restart_pending <= 1'b1;
    end else if (take) begin
      unpack_seq <= unpack_seq + 4'd1;
      if (head_new_frame) begin
        frame_active    <= 1'b1;
        open_frame      <= head_frame;
        open_fbuf       <= next_fbuf;
        next_fbuf       <= !next_fbuf;
        restart_pending <= 1'b0;
      end
    end
  end

  // Parameter copy and open record, through three clock gates
  logic frame_take;
  logic [2:0] record_clk;

  assign frame_take = take && head_new_frame;

  for (genvar g = 0; g < 3; g++) begin : g_record_gate
    clock_gate u_gate (
      .clk       (clk),
      .enable    (frame_take),
      .test_mode (test_mode),
      .gclk      (record_clk[g])
    );
  end

  logic [7:0]      active_enable;
  logic [7:0][2:0] active_window;
  logic [1:0]      active_width;
  logic [7:0][4:0] active_shift;

  always_ff @(posedge record_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      active_enable <= '0;
      active_window <= '0;
      active_width  <= '0;
    end else begin
      active_enable <= params.chip_enable;
      active_window <= params.chip_window;
      active_width  <= params.width_limit;
    end
  end

  always_ff @(posedge record_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      active_shift <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        active_shift[c] <= {1'b0, !params.chip_offset[c][3], params.chip_offset[c][2:0]} + 5'd1;
      end
    end
  end

  always_comb begin
    active.chip_enable = active_enable;
    active.chip_window = active_window;
    active.chip_shift  = active_shift;
    active.width_limit = active_width;
  end

  always_ff @(posedge record_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      record_frame   <= '0;
      record_cap     <= '0;
      record_tag     <= '0;
      record_restart <= 1'b0;
    end else begin
      record_frame   <= head_frame;
      record_cap     <= params.cap;
      record_tag     <= params.tag;
      record_restart <= restart_pending;
    end
  end

  // Row ranges are kept per frame buffer and looked up at issue. A buffer can
  // open again while its previous frame is being sent, but the framer starts a
  // send only after every lookup of the frame has reported, so no entry of the
  // old frame is left to read the new range.
  for (genvar f = 0; f < 2; f++) begin : g_range
    logic            range_clk;
    logic [3:0][3:0] first_q;
    logic [3:0][3:0] last_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (frame_take && next_fbuf == 1'(f)),
      .test_mode (test_mode),
      .gclk      (range_clk)
    );

    always_ff @(posedge range_clk or negedge rst_n) begin
      if (!rst_n) begin
        first_q <= '0;
        last_q  <= '0;
      end else begin
        first_q <= params.seg_first;
        last_q  <= params.seg_last;
      end
    end

    assign frame_first[f] = first_q;
    assign frame_last[f]  = last_q;
  end

  // ---------------------------------------------------------------------------
  // Word stage: filter, chip offset, shifted position
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else if (flush) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end else if (take) begin
      word_valid <= 1'b1;
      word_start <= head_new_frame;
    end else if (word_advance) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
    end
  end

  // Word and filter registers load through clock gates
  logic [3:0] word_clk;

  for (genvar g = 0; g < 4; g++) begin : g_word_gate
    logic [31:0] slots_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (take),
      .test_mode (test_mode),
      .gclk      (word_clk[g])
    );

    always_ff @(posedge word_clk[g] or negedge rst_n) begin
      if (!rst_n) begin
        slots_q <= '0;
      end else begin
        slots_q <= rd_word[32*g +: 32];
      end
    end

    assign word_slots[32*g +: 32] = slots_q;
  end

  always_ff @(posedge word_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      word_seq  <= '0;
      word_xing <= '0;
      word_fbuf <= 1'b0;
    end else begin
      word_seq  <= unpack_seq;
      word_xing <= rd_word[BUS_W +: 3];
      word_fbuf <= head_new_frame ? next_fbuf : open_fbuf;
    end
  end

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      logic [15:0] slot;
      logic [3:0]  chip;
      slot = word_slots[16*k +: 16];
      chip = chip_of(slot[10:4]);
      word_keep[k] = slot[15] && chip[3] && active.chip_enable[chip[2:0]] && slot[14:13] <= active.width_limit;
      word_filtered[k].shifted   = slot[10:0] + {6'd0, active.chip_shift[chip[2:0]]};
      word_filtered[k].position  = slot[10:0];
      word_filtered[k].segment   = slot[12:11];
      word_filtered[k].window    = active.chip_window[chip[2:0]];
    end
  end

  assign word_advance = word_valid && (!filter_valid || filter_advance);

  // ---------------------------------------------------------------------------
  // Filter stage: groups, banks, packing in slot order
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= 1'b0;
      filter_start <= 1'b0;
    end else if (flush) begin
      filter_valid <= 1'b0;
      filter_start <= 1'b0;
    end else if (word_advance) begin
      filter_valid <= 1'b1;
      filter_start <= word_start;
    end else if (filter_advance) begin
      filter_valid <= 1'b0;
      filter_start <= 1'b0;
    end
  end

  logic [CLUSTERS-1:0] filter_clk;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_filter_gate
    filtered_t slot_q;
    logic      keep_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (word_advance),
      .test_mode (test_mode),
      .gclk      (filter_clk[k])
    );

    always_ff @(posedge filter_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        slot_q <= '0;
        keep_q <= 1'b0;
      end else begin
        slot_q <= word_filtered[k];
        keep_q <= word_keep[k];
      end
    end

    assign filter_slot[k] = slot_q;
    assign filter_keep[k] = keep_q;
  end

  always_ff @(posedge filter_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      filter_seq  <= '0;
      filter_xing <= '0;
      filter_fbuf <= 1'b0;
    end else begin
      filter_seq  <= word_seq;
      filter_xing <= word_xing;
      filter_fbuf <= word_fbuf;
    end
  end

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      logic [7:0] fifth;
      fifth = FIFTHS[filter_slot[k].shifted[10:4]];
      filter_cluster[k].strip_slot = 3'(k);
      filter_cluster[k].position   = filter_slot[k].position;
      filter_cluster[k].segment    = filter_slot[k].segment;
      filter_cluster[k].window     = filter_slot[k].window;
      filter_cluster[k].bank0      = {fifth[2:0], filter_slot[k].shifted[3]};
      filter_cluster[k].word0      = fifth[7:3];
      filter_cluster[k].col_sel    = filter_slot[k].shifted[2:1];
      filter_cluster[k].base_odd   = !filter_slot[k].shifted[0];
    end
  end

  always_comb begin
    filter_count = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      filter_count = filter_count + 4'(filter_keep[k]);
    end
  end

  assign filter_any     = filter_keep != '0;
  assign filter_advance = filter_valid && (!filter_any || stage_drained);
  assign stage_load     = filter_advance && filter_any;

  // ---------------------------------------------------------------------------
  // Frame events
  // ---------------------------------------------------------------------------

  // Counts are taken as a word leaves the filter stage. The first word of a
  // frame sends the close of the previous frame together with its own open.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_active      <= 1'b0;
      frame_open_valid  <= 1'b0;
      frame_close_valid <= 1'b0;
    end else if (flush) begin
      count_active      <= 1'b0;
      frame_open_valid  <= 1'b0;
      frame_close_valid <= 1'b0;
    end else if (filter_advance && filter_start) begin
      count_active      <= 1'b1;
      frame_open_valid  <= 1'b1;
      frame_close_valid <= count_active;
    end else begin
      frame_open_valid  <= 1'b0;
      frame_close_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_fbuf     <= 1'b0;
      count_lookups  <= '0;
      count_accepted <= '0;
      frame_open     <= '0;
      frame_close    <= '0;
    end else if (filter_advance && filter_start) begin
      count_fbuf           <= filter_fbuf;
      count_lookups        <= {3'd0, filter_count};
      count_accepted       <= 4'd1;
      frame_open.fbuf      <= filter_fbuf;
      frame_open.frame     <= record_frame;
      frame_open.cap       <= record_cap;
      frame_open.tag       <= record_tag;
      frame_open.restart   <= record_restart;
      frame_close.fbuf     <= count_fbuf;
      frame_close.lookups  <= count_lookups;
      frame_close.accepted <= count_accepted;
    end else if (filter_advance) begin
      count_lookups  <= count_lookups + {3'd0, filter_count};
      count_accepted <= count_accepted + 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Staging list
  // ---------------------------------------------------------------------------

  // Staged clusters keep their slot and leave in slot order, so the strip
  // slot is not stored. Window positions free at the start of the cycle take
  // staged clusters. Positions freed by this cycle's picks are refilled one
  // cycle later, which keeps the refill off the pick path.
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      stage_rank[k] = '0;
      for (int i = 0; i < k; i++) begin
        stage_rank[k] = stage_rank[k] + 3'(stage_valid[i]);
      end
    end
  end

  // The staged cluster of rank r enters window position 7 - r or lower, so
  // it leaves when that position is free
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      stage_taken[k] = stage_valid[k] && !window_valid[ENTRIES-1-int'(stage_rank[k])];
    end
  end

  assign stage_drained = (stage_valid & ~stage_taken) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else if (flush) begin
      stage_valid <= '0;
    end else if (stage_load) begin
      stage_valid <= filter_keep;
    end else begin
      stage_valid <= stage_valid & ~stage_taken;
    end
  end

  logic [CLUSTERS-1:0] stage_clk;

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_stage_gate
    logic [STAGE_W-1:0] body_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_load),
      .test_mode (test_mode),
      .gclk      (stage_clk[k])
    );

    always_ff @(posedge stage_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        body_q <= '0;
      end else begin
        body_q <= filter_cluster[k][STAGE_W-1:0];
      end
    end

    assign stage_body[k] = body_q;
  end

  always_ff @(posedge stage_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      stage_seq  <= '0;
      stage_xing <= '0;
      stage_fbuf <= 1'b0;
    end else begin
      stage_seq  <= filter_seq;
      stage_xing <= filter_xing;
      stage_fbuf <= filter_fbuf;
    end
  end

  // ---------------------------------------------------------------------------
  // Window with refill
  // ---------------------------------------------------------------------------

  always_comb begin
    window_count[0] = !window_valid[0];
    for (int k = 1; k < ENTRIES; k++) begin
      window_count[k] = window_valid[k-1] && !window_valid[k];
    end
    window_count[ENTRIES] = window_valid[ENTRIES-1];
  end

  // Held entries, then staged clusters in the free positions
  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      cluster_t fill;
      logic     fill_valid;
      fill = '0;
      fill_valid = 1'b0;
      for (int h = 0; h <= m; h++) begin
        for (int k = 0; k < CLUSTERS; k++) begin
          if (window_count[h] && stage_valid[k] && int'(stage_rank[k]) == m - h) begin
            fill = fill | {3'(k), stage_body[k]};
            fill_valid = 1'b1;
          end
        end
      end
      if (window_valid[m]) begin
        merged_entry[m] = window_entry[m];
        merged_valid[m] = 1'b1;
      end else begin
        merged_entry[m].seq      = stage_seq;
        merged_entry[m].xing_pos = stage_xing;
        merged_entry[m].fbuf     = stage_fbuf;
        merged_entry[m].cluster  = fill;
        merged_valid[m]          = fill_valid;
      end
      merged_mask[m] = bank_mask(merged_entry[m].cluster.bank0);
    end
  end

  // An entry may issue only once the framer has read out every stub of the
  // previous frame in the entry's row of its buffer. The flag is looked up a
  // cycle early and registered with the entry, which keeps the lookup off the
  // pick path. The lag is safe because, while entries of a buffer are held,
  // its rows only turn from busy to free.
  always_comb begin
    for (int m = 0; m < ENTRIES; m++) begin
      merged_ready[m] = row_free[merged_entry[m].fbuf][merged_entry[m].xing_pos];
    end
  end

  // Conflicts among the merged list, old pairs from the register
  always_comb begin
    merged_conflict = '0;
    for (int j = 1; j < ENTRIES; j++) begin
      for (int i = 0; i < j; i++) begin
        if (window_valid[j]) begin
          merged_conflict[i][j] = conflict[pair(i, j)];
        end else begin
          merged_conflict[i][j] = (merged_mask[i] & merged_mask[j]) != '0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Greedy pick, oldest first
  // ---------------------------------------------------------------------------

  // The oldest entry issues whenever it is ready. The second pick is the first
  // ready entry free of it, and the third is found for every place the second
  // could take. An entry that is not ready is passed over and keeps its place.
  always_comb begin
    first_pick = window_valid[0] && window_ready[0];
    second_open = '0;
    for (int i = 1; i < ENTRIES; i++) begin
      second_open[i] = window_valid[i] && window_ready[i] && !(first_pick && conflict[pair(0, i)]);
    end
    second_before = '0;
    for (int j = 2; j <= ENTRIES + 2; j++) begin
      second_before[j] = second_before[j-1] || (j - 1 < ENTRIES && second_open[j-1]);
    end
    for (int i = 0; i < ENTRIES; i++) begin
      second_pick[i] = second_open[i] && !second_before[i];
    end
  end

  always_comb begin
    third_open = '0;
    third_within = '0;
    third_pick = '0;
    third_before = '0;
    if (LANES > 2) begin
      for (int k = 1; k < ENTRIES - 1; k++) begin
        for (int i = k + 1; i < ENTRIES; i++) begin
          third_open[k][i] = second_open[i] && !conflict[pair(k, i)];
        end
        for (int j = k + 2; j <= ENTRIES + 2; j++) begin
          third_within[k][j] = third_within[k][j-1] || (j - 1 < ENTRIES && third_open[k][j-1]);
        end
      end
      for (int i = 0; i < ENTRIES; i++) begin
        for (int k = 1; k < ENTRIES - 1; k++) begin
          third_pick[i] = third_pick[i] || (second_pick[k] && third_open[k][i] && !third_within[k][i]);
        end
      end
      for (int j = 0; j <= ENTRIES + 2; j++) begin
        for (int k = 1; k < ENTRIES - 1; k++) begin
          third_before[j] = third_before[j] || (second_pick[k] && third_within[k][j]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Removal and compaction
  // ---------------------------------------------------------------------------

  // Each position takes the merged entry 0 to 3 places above it
  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      if (first_pick) begin
        shift[n][0] = 1'b0;
        shift[n][1] = !second_before[n+2];
        shift[n][2] = second_before[n+2] && !third_before[n+3];
        shift[n][3] = third_before[n+3];
      end else begin
        shift[n][0] = !second_before[n+1];
        shift[n][1] = second_before[n+1] && !third_before[n+2];
        shift[n][2] = third_before[n+2];
        shift[n][3] = 1'b0;
      end
    end
  end

  always_comb begin
    next_entry = '0;
    next_valid = '0;
    next_ready = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      for (int x = 0; x < 4; x++) begin
        if (n + x < ENTRIES && shift[n][x]) begin
          next_entry[n] = next_entry[n] | merged_entry[n+x];
          next_valid[n] = next_valid[n] | merged_valid[n+x];
          next_ready[n] = next_ready[n] | merged_ready[n+x];
        end
      end
    end
  end

  always_comb begin
    next_conflict = '0;
    for (int b = 1; b < ENTRIES; b++) begin
      for (int a = 0; a < b; a++) begin
        for (int x = 0; x < 4; x++) begin
          for (int y = 0; y < 4; y++) begin
            if (a + x < b + y && b + y < ENTRIES && shift[a][x] && shift[b][y]) begin
              next_conflict[pair(a, b)] = next_conflict[pair(a, b)] | merged_conflict[a+x][b+y];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_ready <= '0;
    end else if (flush) begin
      window_valid <= '0;
      window_ready <= '0;
    end else begin
      window_valid <= next_valid;
      window_ready <= next_ready;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_entry <= '0;
      conflict     <= '0;
    end else begin
      window_entry <= next_entry;
      conflict     <= next_conflict;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue registers
  // ---------------------------------------------------------------------------

  always_comb begin
    lane_pick[0] = {7'd0, first_pick};
    if (LANES > 1) begin
      lane_pick[1] = second_pick;
    end
    if (LANES > 2) begin
      lane_pick[2] = third_pick;
    end
    lane_entry = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (lane_pick[l][i]) begin
          lane_entry[l] = lane_entry[l] | window_entry[i];
        end
      end
    end
  end

  // Word indices of the second and third group, and the first bank
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [3:0] bank0;
      logic [4:0] word0;
      bank0 = lane_entry[l].cluster.bank0;
      word0 = lane_entry[l].cluster.word0;
      lane_word[l][0] = word0;
      lane_word[l][1] = word0 + {4'd0, bank0 == 4'd9};
      lane_word[l][2] = word0 + {4'd0, bank0 >= 4'd8};
      if (lane_pick[l] != '0) begin
        lane_first[l] = first_bank(bank0);
      end else begin
        lane_first[l] = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
      issue_first <= '0;
      lookup_inc  <= '0;
    end else if (flush) begin
      issue_valid <= '0;
      issue_first <= '0;
      lookup_inc  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        issue_valid[l] <= lane_pick[l] != '0;
        issue_first[l] <= lane_first[l];
      end
      lookup_inc <= {1'b0, first_pick} + {1'b0, second_pick != '0} + {1'b0, third_pick != '0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue       <= '0;
      issue_word  <= '0;
      issue_slot  <= '0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        issue[l].gen        <= lane_entry[l].seq[3];
        issue[l].bank0      <= lane_entry[l].cluster.bank0;
        issue[l].col_sel    <= lane_entry[l].cluster.col_sel;
        issue[l].base_odd   <= lane_entry[l].cluster.base_odd;
        issue[l].window     <= lane_entry[l].cluster.window;
        issue[l].row_first  <= frame_first[lane_entry[l].fbuf][lane_entry[l].cluster.segment];
        issue[l].row_last   <= frame_last[lane_entry[l].fbuf][lane_entry[l].cluster.segment];
        issue[l].position   <= lane_entry[l].cluster.position;
        issue[l].segment    <= lane_entry[l].cluster.segment;
        issue[l].xing_pos   <= lane_entry[l].xing_pos;
        issue[l].strip_slot <= lane_entry[l].cluster.strip_slot;
        issue[l].fbuf       <= lane_entry[l].fbuf;
        issue_slot[l]       <= lane_entry[l].seq[2:0];
        issue_word[l]       <= lane_word[l];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bank read requests
  // ---------------------------------------------------------------------------

  always_comb begin
    bank_rd_en = '0;
    bank_rd_addr = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int l = 0; l < LANES; l++) begin
        for (int g = 0; g < 3; g++) begin
          if (issue_first[l][(b + BANKS - g) % BANKS]) begin
            bank_rd_en[b] = 1'b1;
            bank_rd_addr[b] = bank_rd_addr[b] | {issue_slot[l], issue_word[l][g]};
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Oldest sequence in flight
  // ---------------------------------------------------------------------------

  // done_seq trails the pipeline by one cycle. The lag can only hold the
  // writer back, never let it open a slot early.

  always_comb begin
    if (issue_valid[0]) begin
      oldest_seq = {issue[0].gen, issue_slot[0]};
    end else if (window_valid[0]) begin
      oldest_seq = window_entry[0].seq;
    end else if (stage_valid != '0) begin
      oldest_seq = stage_seq;
    end else if (filter_valid && filter_any) begin
      oldest_seq = filter_seq;
    end else if (word_valid) begin
      oldest_seq = word_seq;
    end else begin
      oldest_seq = unpack_seq;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_seq <= '0;
    end else if (flush) begin
      done_seq <= '0;
    end else begin
      done_seq <= oldest_seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Protocol checks
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      issue_mask[l] = issue_first[l] | {issue_first[l][8:0], issue_first[l][9]} | {issue_first[l][7:0], issue_first[l][9:8]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      for (int l = 1; l < LANES; l++) begin
        for (int m = 0; m < l; m++) begin
          assert ((issue_mask[l] & issue_mask[m]) == '0);
        end
      end
      window_packed : assert ((window_valid & (window_valid + 8'd1)) == '0);
      pop_with_data : assert (!rd_pop || rd_valid);
    end
  end

endmodule
