// ===========================================================================
// writer_unit.sv  Core control and pixel writer, wired as in the top
// ===========================================================================

module writer_unit
  import portofino_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         bx_rst_n,
  input  logic                         test_mode,
  input  logic                         bx_closed,

  input  logic                         rd_valid,
  input  logic [WORD_W-1:0]            rd_word,
  output logic                         rd_pop,

  output logic [SEQ_W-1:0]             closed_seq,
  input  logic [SEQ_W-1:0]             done_seq,

  output logic [BANKS-1:0]             wr_en,
  output logic [BANKS-1:0][ADDR_W-1:0] wr_addr,
  output logic [BANKS-1:0][DATA_W-1:0] wr_data,

  output logic                         core_rst_n,
  output logic                         flush,
  output logic                         core_open,
  output logic                         clear_done,
  output logic [XING_W-1:0]            discard_inc,
  output logic [2:0]                   collision_inc
);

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

  pixel_writer u_writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .flush         (flush),
    .test_mode     (test_mode),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_pop        (rd_pop),
    .closed_seq    (closed_seq),
    .done_seq      (done_seq),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .clear_done    (clear_done),
    .discard_inc   (discard_inc),
    .collision_inc (collision_inc)
  );

endmodule
