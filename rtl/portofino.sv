// ===========================================================================
// portofino.sv  Portofino-SF stub finder top level
// ===========================================================================

module portofino
  import portofino_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bx_clk,
  input  logic         bx_rst_n,

  input  logic [127:0] pix_data,
  input  logic         pix_valid,
  input  logic [127:0] str_data,
  input  logic         str_valid,

  input  logic [7:0]   cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [7:0]   cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  output logic [47:0]  stub_data,
  output logic         stub_valid,
  input  logic         stub_ready,

  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode
);

  // ---------------------------------------------------------------------------
  // Scan ports, stitched during implementation
  // ---------------------------------------------------------------------------

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Bunch side
  // ---------------------------------------------------------------------------

  logic                  core_open;
  logic                  bx_closed;
  logic                  fifo_wr_en;
  logic                  fifo_wr_flush;
  logic                  bx_rst_int_n;
  logic [PIX_WORD_W-1:0] pix_wr_word;
  logic [STR_WORD_W-1:0] str_wr_word;
  logic                  pix_full;
  logic                  str_full;

  bunch_input u_bunch (
    .bx_clk      (bx_clk),
    .bx_rst_n    (bx_rst_n),
    .test_mode   (test_mode),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .str_data    (str_data),
    .str_valid   (str_valid),
    .core_open   (core_open),
    .pix_full    (pix_full),
    .str_full    (str_full),
    .wr_en       (fifo_wr_en),
    .wr_flush    (fifo_wr_flush),
    .pix_word    (pix_wr_word),
    .str_word    (str_wr_word),
    .bx_closed   (bx_closed),
    .bx_rst_int_n(bx_rst_int_n)
  );

  // ---------------------------------------------------------------------------
  // Core reset and open handshake
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic flush;
  logic clear_done;

  core_control u_control (
    .clk         (clk),
    .rst_n       (rst_n),
    .bx_rst_n    (bx_rst_n),
    .test_mode   (test_mode),
    .bx_closed   (bx_closed),
    .clear_done  (clear_done),
    .core_rst_n  (core_rst_n),
    .flush       (flush),
    .core_open   (core_open)
  );

  // ---------------------------------------------------------------------------
  // Cluster FIFOs
  // ---------------------------------------------------------------------------

  logic                  pix_rd_valid;
  logic                  pix_rd_pop;
  logic [PIX_WORD_W-1:0] pix_rd_word;
  logic                  str_rd_valid;
  logic                  str_rd_pop;
  logic [STR_WORD_W-1:0] str_rd_word;

  cluster_fifo #(
    .WIDTH (PIX_WORD_W)
  ) u_pix_fifo (
    .bx_clk      (bx_clk),
    .bx_rst_n    (bx_rst_int_n),
    .wr_flush    (fifo_wr_flush),
    .wr_en       (fifo_wr_en),
    .wr_word     (pix_wr_word),
    .wr_full     (pix_full),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_flush    (~core_open),
    .test_mode   (test_mode),
    .rd_pop      (pix_rd_pop),
    .rd_valid    (pix_rd_valid),
    .rd_word     (pix_rd_word)
  );

  cluster_fifo #(
    .WIDTH (STR_WORD_W)
  ) u_str_fifo (
    .bx_clk      (bx_clk),
    .bx_rst_n    (bx_rst_int_n),
    .wr_flush    (fifo_wr_flush),
    .wr_en       (fifo_wr_en),
    .wr_word     (str_wr_word),
    .wr_full     (str_full),
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rd_flush    (~core_open),
    .test_mode   (test_mode),
    .rd_pop      (str_rd_pop),
    .rd_valid    (str_rd_valid),
    .rd_word     (str_rd_word)
  );

  // ---------------------------------------------------------------------------
  // Configuration link and counters
  // ---------------------------------------------------------------------------

  param_set_t  params;
  logic [15:0] discard_inc;
  logic [2:0]  collision_inc;
  logic [1:0]  lookup_inc;
  logic        frames_inc;
  logic [1:0]  stubs_inc;
  logic [6:0]  trunc_inc;

  config_link u_config (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .core_open     (core_open),
    .params        (params),
    .discard_inc   (discard_inc),
    .collision_inc (collision_inc),
    .lookup_inc    (lookup_inc),
    .frames_inc    (frames_inc),
    .stubs_inc     (stubs_inc),
    .trunc_inc     (trunc_inc)
  );

  // ---------------------------------------------------------------------------
  // Pixel writer
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]             bank_wr_en;
  logic [BANKS-1:0][ADDR_W-1:0] bank_wr_addr;
  logic [BANKS-1:0][DATA_W-1:0] bank_wr_data;
  logic [SEQ_W-1:0]             closed_seq;
  logic [SEQ_W-1:0]             done_seq;

  pixel_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .test_mode     (test_mode),
    .rd_valid      (pix_rd_valid),
    .rd_word       (pix_rd_word),
    .rd_pop        (pix_rd_pop),
    .closed_seq    (closed_seq),
    .done_seq      (done_seq),
    .wr_en         (bank_wr_en),
    .wr_addr       (bank_wr_addr),
    .wr_data       (bank_wr_data),
    .clear_done    (clear_done),
    .discard_inc   (discard_inc),
    .collision_inc (collision_inc)
  );

  // ---------------------------------------------------------------------------
  // Strip window and issue
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]             bank_rd_en;
  logic [BANKS-1:0][ADDR_W-1:0] bank_rd_addr;
  logic [LANES-1:0]             issue_valid;
  lookup_t [LANES-1:0]          issue;
  logic [1:0]                   fbuf_free;
  logic [1:0][7:0]              row_free;
  logic                         frame_open_valid;
  frame_open_t                  frame_open;
  logic                         frame_close_valid;
  frame_close_t                 frame_close;

  strip_window #(
    .LANES (LANES)
  ) u_window (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .flush             (flush),
    .test_mode         (test_mode),
    .rd_valid          (str_rd_valid),
    .rd_word           (str_rd_word),
    .rd_pop            (str_rd_pop),
    .params            (params),
    .closed_seq        (closed_seq),
    .done_seq          (done_seq),
    .bank_rd_en        (bank_rd_en),
    .bank_rd_addr      (bank_rd_addr),
    .issue_valid       (issue_valid),
    .issue             (issue),
    .lookup_inc        (lookup_inc),
    .fbuf_free         (fbuf_free),
    .row_free          (row_free),
    .frame_open_valid  (frame_open_valid),
    .frame_open        (frame_open),
    .frame_close_valid (frame_close_valid),
    .frame_close       (frame_close)
  );

  // ---------------------------------------------------------------------------
  // Pixel banks
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0][DATA_W-1:0] bank_rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank u_bank (
      .clk       (clk),
      .rst_n     (core_rst_n),
      .test_mode (test_mode),
      .wr_en     (bank_wr_en[b]),
      .wr_addr   (bank_wr_addr[b]),
      .wr_data   (bank_wr_data[b]),
      .rd_en     (bank_rd_en[b]),
      .rd_addr   (bank_rd_addr[b]),
      .rd_data   (bank_rd_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Alignment crossbar and match lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]                         cand_valid;
  lookup_t [LANES-1:0]                      cand_lookup;
  logic [LANES-1:0][CANDIDATES-1:0][7:0]    cand_entry;
  logic [LANES-1:0]                         result_valid;
  result_t [LANES-1:0]                      result;

  align_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .flush        (flush),
    .issue_valid  (issue_valid),
    .issue        (issue),
    .bank_rd_data (bank_rd_data),
    .cand_valid   (cand_valid),
    .cand_lookup  (cand_lookup),
    .cand_entry   (cand_entry)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    match_lane u_lane (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .flush        (flush),
      .in_valid     (cand_valid[l]),
      .in_lookup    (cand_lookup[l]),
      .in_entry     (cand_entry[l]),
      .out_valid    (result_valid[l]),
      .out_result   (result[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Framer and stub port
  // ---------------------------------------------------------------------------

  framer #(
    .LANES (LANES)
  ) u_framer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .flush             (flush),
    .test_mode         (test_mode),
    .result_valid      (result_valid),
    .result            (result),
    .fbuf_free         (fbuf_free),
    .row_free          (row_free),
    .frame_open_valid  (frame_open_valid),
    .frame_open        (frame_open),
    .frame_close_valid (frame_close_valid),
    .frame_close       (frame_close),
    .stub_data         (stub_data),
    .stub_valid        (stub_valid),
    .stub_ready        (stub_ready),
    .frames_inc        (frames_inc),
    .stubs_inc         (stubs_inc),
    .trunc_inc         (trunc_inc)
  );

endmodule
