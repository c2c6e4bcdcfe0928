// ===========================================================================
// cluster_fifo.sv  Eight-word asynchronous FIFO of cluster words
// ===========================================================================

module cluster_fifo
  import portofino_pkg::*;
#(
  parameter int WIDTH = WORD_W
) (
  input  logic              bx_clk,
  input  logic              bx_rst_n,
  input  logic              wr_flush,
  input  logic              wr_en,
  input  logic [WIDTH-1:0] wr_word,
  output logic              wr_full,

  input  logic              clk,
  input  logic              rst_n,
  input  logic              rd_flush,
  input  logic              test_mode,
  input  logic              rd_pop,
  output logic              rd_valid,
  output logic [WIDTH-1:0] rd_word
);

  localparam int DEPTH = 8;
  localparam int PTR_W = 4;

  // ---------------------------------------------------------------------------
  // Write pointer
  // ---------------------------------------------------------------------------

  logic [PTR_W-1:0] wr_bin;
  logic [PTR_W-1:0] wr_bin_next;
  logic [PTR_W-1:0] wr_gray;
  logic [PTR_W-1:0] rd_gray_sync;
  logic             write;

  assign wr_full     = wr_gray == {~rd_gray_sync[PTR_W-1:PTR_W-2], rd_gray_sync[PTR_W-3:0]};
  assign write       = wr_en & ~wr_full & ~wr_flush;
  assign wr_bin_next = wr_bin + 1'b1;

  // No asynchronous reset here. A bunch reset clears the pointers through
  // wr_flush only after the read side is held, because a Gray pointer that
  // jumped to 0 at once would show stale words to the core until it closed.
  always_ff @(posedge bx_clk) begin
    if (wr_flush) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    logic              word_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk       (bx_clk),
      .enable    (write && wr_bin[PTR_W-2:0] == (PTR_W-1)'(i)),
      .test_mode (test_mode),
      .gclk      (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_word;
    end

    assign storage[i] = word;
  end

  // ---------------------------------------------------------------------------
  // Pointer synchronizers
  // ---------------------------------------------------------------------------

  logic [PTR_W-1:0] rd_gray;
  logic [PTR_W-1:0] wr_gray_sync;

  for (genvar i = 0; i < PTR_W; i++) begin : g_sync
    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_wr_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_sync[i])
    );

    sync_2ff #(
      .RESET_VALUE (1'b0)
    ) u_rd_sync (
      .clk   (bx_clk),
      .rst_n (bx_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_sync[i])
    );
  end

  // ---------------------------------------------------------------------------
  // Read pointer
  // ---------------------------------------------------------------------------

  logic [PTR_W-1:0] rd_bin;
  logic [PTR_W-1:0] rd_bin_next;

  // The read side shows empty during a flush. By the time the core opens,
  // the write side has been at pointer 0 long enough for the copy to settle.
  assign rd_valid    = rd_gray != wr_gray_sync && !rd_flush;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_flush) begin
      rd_bin  <= '0;
      rd_gray <= '0;
    end else if (rd_pop && rd_valid) begin
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Head word, qualified by rd_valid
  // ---------------------------------------------------------------------------

  assign rd_word = rd_valid ? storage[rd_bin[PTR_W-2:0]] : '0;

endmodule
