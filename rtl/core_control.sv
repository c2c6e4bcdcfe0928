// ===========================================================================
// core_control.sv  Core reset, bunch flush and open handshake
// ===========================================================================

module core_control (
  input  logic clk,
  input  logic rst_n,
  input  logic bx_rst_n,
  input  logic test_mode,
  input  logic bx_closed,
  input  logic clear_done,
  output logic core_rst_n,
  output logic flush,
  output logic core_open
);

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  reset_sync u_core_rst (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_int_n (core_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Bunch reset request
  // ---------------------------------------------------------------------------

  logic bx_run;

  // The pin goes straight into the first stage and is inverted after the
  // last one, so that no gate sits in front of the synchronizer.
  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_flush_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bx_rst_n),
    .q     (bx_run)
  );

  assign flush = ~bx_run;

  // ---------------------------------------------------------------------------
  // Open handshake
  // ---------------------------------------------------------------------------

  logic closed_sync;
  logic seen_closed;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_closed_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (bx_closed),
    .q     (closed_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      seen_closed <= 1'b0;
      core_open   <= 1'b0;
    end else if (flush) begin
      seen_closed <= 1'b0;
      core_open   <= 1'b0;
    end else begin
      if (closed_sync) begin
        seen_closed <= 1'b1;
      end
      if (clear_done && seen_closed) begin
        core_open <= 1'b1;
      end
    end
  end

endmodule
