// ===========================================================================
// bunch_input.sv  Bunch-clock input registers and crossing acceptance
// ===========================================================================

module bunch_input
  import portofino_pkg::*;
(
  input  logic                  bx_clk,
  input  logic                  bx_rst_n,
  input  logic                  test_mode,

  input  logic [BUS_W-1:0]      pix_data,
  input  logic                  pix_valid,
  input  logic [BUS_W-1:0]      str_data,
  input  logic                  str_valid,

  input  logic                  core_open,
  input  logic                  pix_full,
  input  logic                  str_full,

  output logic                  wr_en,
  output logic                  wr_flush,
  output logic [PIX_WORD_W-1:0] pix_word,
  output logic [STR_WORD_W-1:0] str_word,
  output logic                  bx_closed,
  output logic                  bx_rst_int_n
);

  // ---------------------------------------------------------------------------
  // Reset and open synchronizers
  // ---------------------------------------------------------------------------

  logic bx_open;
  logic bx_run;

  reset_sync u_bx_rst (
    .clk       (bx_clk),
    .rst_n     (bx_rst_n),
    .test_mode (test_mode),
    .rst_int_n (bx_rst_int_n)
  );

  // These two have no asynchronous reset, so that a bunch reset moves the
  // write pointers two bx_clk periods after it asserts at the earliest. By
  // then the core has dropped core_open and holds the FIFO read sides.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_run_sync (
    .clk   (bx_clk),
    .rst_n (1'b1),
    .d     (bx_rst_n),
    .q     (bx_run)
  );

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_open_sync (
    .clk   (bx_clk),
    .rst_n (1'b1),
    .d     (core_open),
    .q     (bx_open)
  );

  // ---------------------------------------------------------------------------
  // Crossing counter and input registers
  // ---------------------------------------------------------------------------

  logic [XING_W-1:0] crossing;
  logic [XING_W-1:0] sample_crossing;
  logic [BUS_W-1:0]  sample_pix;
  logic [BUS_W-1:0]  sample_str;
  logic              sample_valid;

  always_ff @(posedge bx_clk or negedge bx_rst_int_n) begin
    if (!bx_rst_int_n) begin
      crossing        <= '0;
      sample_crossing <= '0;
      sample_pix      <= '0;
      sample_str      <= '0;
      sample_valid    <= 1'b0;
    end else begin
      crossing        <= crossing + 1'b1;
      sample_crossing <= crossing;
      sample_pix      <= pix_valid ? pix_data : '0;
      sample_str      <= str_valid ? str_data : '0;
      sample_valid    <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossings discarded before each accepted one
  // ---------------------------------------------------------------------------

  // The core cannot tell a gap from crossing numbers once it reaches 2048
  // crossings, so the count travels with each accepted word. It saturates
  // like the DISCARDED counter. A gap of seven or more means the previous
  // accepted crossing lies in another frame, whatever the frame numbers say.
  logic [GAP_W-1:0] gap;
  logic             gap_left_frame;
  logic             accepted;

  assign accepted       = wr_en & ~wr_flush;
  assign gap_left_frame = gap >= GAP_W'(7);

  always_ff @(posedge bx_clk or negedge bx_rst_int_n) begin
    if (!bx_rst_int_n) begin
      gap <= '0;
    end else if (sample_valid) begin
      if (accepted) begin
        gap <= '0;
      end else if (gap != '1) begin
        gap <= gap + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance into both FIFOs
  // ---------------------------------------------------------------------------

  assign wr_en    = sample_valid & bx_open & ~pix_full & ~str_full;
  assign pix_word = {gap, sample_crossing, sample_pix};
  assign str_word = {gap_left_frame, sample_crossing, sample_str};

  // ---------------------------------------------------------------------------
  // Open handshake
  // ---------------------------------------------------------------------------

  logic flushed;

  assign wr_flush = ~(bx_run & bx_open);

  // The write pointers reach 0 at the edge that sets flushed. bx_closed
  // follows one edge later, which gives the core's copy of the Gray pointer a
  // full bunch cycle to settle. Both reset low, because the pointers keep
  // their old or power-up value until the flush.
  always_ff @(posedge bx_clk or negedge bx_rst_int_n) begin
    if (!bx_rst_int_n) begin
      flushed   <= 1'b0;
      bx_closed <= 1'b0;
    end else begin
      flushed   <= wr_flush;
      bx_closed <= wr_flush & flushed;
    end
  end

endmodule
