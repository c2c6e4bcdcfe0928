// ===========================================================================
// bank.sv  Pixel bank, two-port SRAM with registered ports
// ===========================================================================

module bank
  import portofino_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic              wr_en,
  input  logic [ADDR_W-1:0] wr_addr,
  input  logic [DATA_W-1:0] wr_data,

  input  logic              rd_en,
  input  logic [ADDR_W-1:0] rd_addr,
  output logic [DATA_W-1:0] rd_data
);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic              a_enable;
  logic [ADDR_W-1:0] a_addr;
  logic [DATA_W-1:0] a_data;
  logic              b_enable;
  logic [ADDR_W-1:0] b_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_enable <= 1'b0;
      b_enable <= 1'b0;
    end else begin
      a_enable <= wr_en;
      b_enable <= rd_en;
    end
  end

  always_ff @(posedge clk) begin
    a_addr <= wr_addr;
    a_data <= wr_data;
    b_addr <= rd_addr;
  end

  // ---------------------------------------------------------------------------
  // SRAM
  // ---------------------------------------------------------------------------

  logic [DATA_W-1:0] b_dout;
  logic [DATA_W-1:0] unused_a_dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_enable),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_data),
    .A_DLY       (1'b1),
    .A_DOUT      (unused_a_dout),
    .A_BM        ({DATA_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ADDR_W{1'b0}}),
    .A_BIST_DIN  ({DATA_W{1'b0}}),
    .A_BIST_BM   ({DATA_W{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (1'b0),
    .B_REN       (b_enable),
    .B_ADDR      (b_addr),
    .B_DIN       ({DATA_W{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({DATA_W{1'b0}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({ADDR_W{1'b0}}),
    .B_BIST_DIN  ({DATA_W{1'b0}}),
    .B_BIST_BM   ({DATA_W{1'b0}})
  );

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------

  logic read_done;
  logic read_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= b_enable;
    end
  end

  clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_done),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= b_dout;
    end
  end

  // ---------------------------------------------------------------------------
  // Port conflict check
  // ---------------------------------------------------------------------------

  // The macro has no conflict handling. The slot rules keep the two ports off
  // one word in every cycle, and this checks them in simulation.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      a_b_apart : assert (!(a_enable && b_enable && a_addr == b_addr));
    end
  end

endmodule
