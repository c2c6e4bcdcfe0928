// ===========================================================================
// window_miter.sv  Window unit against its mutated copy
// ===========================================================================

module window_miter
  import portofino_pkg::*;
#(
  parameter int MIN_LOW    = 6,
  parameter bit INVARIANTS = 1'b1
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                bx_rst_n,
  input  logic                test_mode,
  input  logic                bx_closed,
  input  logic                clear_done,

  input  logic                rd_valid,
  input  logic [WORD_W-1:0]   rd_word,
  input  param_set_t          params,
  input  logic [SEQ_W-1:0]    closed_seq,
  input  logic [1:0]          fbuf_free,
  input  logic [1:0][7:0]     row_free
);

  localparam int LANES = 2;

  // ---------------------------------------------------------------------------
  // Design copy
  // ---------------------------------------------------------------------------

  logic                         design_core_rst_n;
  logic                         design_flush;
  logic                         design_core_open;
  logic                         design_rd_pop;
  logic [SEQ_W-1:0]             design_done_seq;
  logic [BANKS-1:0]             design_bank_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0] design_bank_rd_addr;
  logic [LANES-1:0]             design_issue_valid;
  lookup_t [LANES-1:0]          design_issue;
  logic [1:0]                   design_lookup_inc;
  logic                         design_frame_open_valid;
  frame_open_t                  design_frame_open;
  logic                         design_frame_close_valid;
  frame_close_t                 design_frame_close;

  core_control design_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .bx_rst_n    (bx_rst_n),
    .test_mode   (test_mode),
    .bx_closed   (bx_closed),
    .clear_done  (clear_done),
    .core_rst_n  (design_core_rst_n),
    .flush       (design_flush),
    .core_open   (design_core_open)
  );

  strip_window #(
    .LANES (LANES)
  ) design_window (
    .clk               (clk),
    .rst_n             (design_core_rst_n),
    .flush             (design_flush),
    .test_mode         (test_mode),
    .rd_valid          (rd_valid),
    .rd_word           (rd_word),
    .rd_pop            (design_rd_pop),
    .params            (params),
    .closed_seq        (closed_seq),
    .done_seq          (design_done_seq),
    .bank_rd_en        (design_bank_rd_en),
    .bank_rd_addr      (design_bank_rd_addr),
    .issue_valid       (design_issue_valid),
    .issue             (design_issue),
    .lookup_inc        (design_lookup_inc),
    .fbuf_free         (fbuf_free),
    .row_free          (row_free),
    .frame_open_valid  (design_frame_open_valid),
    .frame_open        (design_frame_open),
    .frame_close_valid (design_frame_close_valid),
    .frame_close       (design_frame_close)
  );

  // ---------------------------------------------------------------------------
  // Mutant copy
  // ---------------------------------------------------------------------------

  logic                         mutant_core_rst_n;
  logic                         mutant_flush;
  logic                         mutant_core_open;
  logic                         mutant_rd_pop;
  logic [SEQ_W-1:0]             mutant_done_seq;
  logic [BANKS-1:0]             mutant_bank_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0] mutant_bank_rd_addr;
  logic [LANES-1:0]             mutant_issue_valid;
  lookup_t [LANES-1:0]          mutant_issue;
  logic [1:0]                   mutant_lookup_inc;
  logic                         mutant_frame_open_valid;
  frame_open_t                  mutant_frame_open;
  logic                         mutant_frame_close_valid;
  frame_close_t                 mutant_frame_close;

  core_control_mutant mutant_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .bx_rst_n    (bx_rst_n),
    .test_mode   (test_mode),
    .bx_closed   (bx_closed),
    .clear_done  (clear_done),
    .core_rst_n  (mutant_core_rst_n),
    .flush       (mutant_flush),
    .core_open   (mutant_core_open)
  );

  strip_window_mutant #(
    .LANES (LANES)
  ) mutant_window (
    .clk               (clk),
    .rst_n             (mutant_core_rst_n),
    .flush             (mutant_flush),
    .test_mode         (test_mode),
    .rd_valid          (rd_valid),
    .rd_word           (rd_word),
    .rd_pop            (mutant_rd_pop),
    .params            (params),
    .closed_seq        (closed_seq),
    .done_seq          (mutant_done_seq),
    .bank_rd_en        (mutant_bank_rd_en),
    .bank_rd_addr      (mutant_bank_rd_addr),
    .issue_valid       (mutant_issue_valid),
    .issue             (mutant_issue),
    .lookup_inc        (mutant_lookup_inc),
    .fbuf_free         (fbuf_free),
    .row_free          (row_free),
    .frame_open_valid  (mutant_frame_open_valid),
    .frame_open        (mutant_frame_open),
    .frame_close_valid (mutant_frame_close_valid),
    .frame_close       (mutant_frame_close)
  );

  // ---------------------------------------------------------------------------
  // Start and bunch reset length
  // ---------------------------------------------------------------------------

  // Both copies start in reset, since their registers start unknown
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Operation only. With test_mode at 1 every clock gate is open and the
  // load rows of the window take new values in every cycle.
  always_comb begin
    assume (!test_mode);
  end

  // bx_rst_n as the core clock samples it. A pulse of the interface's
  // minimum covers at least MIN_LOW rising edges of clk.
  logic [2:0] low_run = '0;

  always_ff @(posedge clk) begin
    if (bx_rst_n) begin
      low_run <= '0;
    end else if (low_run < 3'(MIN_LOW)) begin
      low_run <= low_run + 3'd1;
    end
  end

  always_comb begin
    if (low_run != '0 && low_run < 3'(MIN_LOW)) begin
      assume (!bx_rst_n);
    end
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  always_comb begin
    ports_equal : assert ({design_core_rst_n, design_flush, design_core_open, design_rd_pop,
                           design_done_seq, design_bank_rd_en, design_bank_rd_addr,
                           design_issue_valid, design_issue, design_lookup_inc,
                           design_frame_open_valid, design_frame_open,
                           design_frame_close_valid, design_frame_close}
                       == {mutant_core_rst_n, mutant_flush, mutant_core_open, mutant_rd_pop,
                           mutant_done_seq, mutant_bank_rd_en, mutant_bank_rd_addr,
                           mutant_issue_valid, mutant_issue, mutant_lookup_inc,
                           mutant_frame_open_valid, mutant_frame_open,
                           mutant_frame_close_valid, mutant_frame_close});
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // All other register pairs are merged before the proof, each with an
  // assertion that it stays equal. The mutant keeps word_valid through the
  // first edge of a flush and then loads that word into the filter fields,
  // so these differ, but only while the flush lasts and while the filter
  // stage is empty.
  if (INVARIANTS) begin : g_invariants
    logic sample_last;
    logic sample_before;
    logic filter_same;

    // The flush synchronizer holds the last two samples of bx_rst_n, so a
    // flush that starts with the filter stage full lasts into a second cycle.
    assign sample_last   = design_control.u_flush_sync.meta;
    assign sample_before = design_control.u_flush_sync.q;

    assign filter_same = {design_window.filter_slot, design_window.filter_keep, design_window.filter_seq,
                          design_window.filter_xing, design_window.filter_fbuf}
                      == {mutant_window.filter_slot, mutant_window.filter_keep, mutant_window.filter_seq,
                          mutant_window.filter_xing, mutant_window.filter_fbuf};

    always_comb begin
      assert (low_run == '0 || !sample_last);
      assert (low_run < 3'd2 || !sample_before);
      assert (sample_last || !sample_before || low_run == 3'd1);
      assert (!design_flush || !design_window.filter_valid || !sample_last);

      assert (design_window.word_valid == mutant_window.word_valid
              || (design_flush && !design_window.word_valid && !design_window.filter_valid));
      assert (filter_same || (!design_window.filter_valid && design_window.stage_valid == '0
                              && design_window.window_valid == '0));
    end

    // The mutation acts within the assumption
    always_comb begin
      cover (design_window.word_valid != mutant_window.word_valid);
    end
  end

endmodule
