// ===========================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  // chain_lengths.svh gives CHAINS and CHAIN_LENGTH[] of the stitched netlist
  `include "chain_lengths.svh"

  localparam real PERIOD = 40.0;
  localparam int  TAIL   = 64;

  // -------------------------------------------------------------------------
  // Block in shift mode
  // -------------------------------------------------------------------------

  logic              clk       = 1'b0;
  logic              bx_clk    = 1'b0;
  logic              rst_n     = 1'b1;
  logic              bx_rst_n  = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         cfg_in_ready;
  wire  [7:0]  cfg_out_data;
  wire         cfg_out_valid;
  wire  [47:0] stub_data;
  wire         stub_valid;

  portofino dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bx_clk        (bx_clk),
    .bx_rst_n      (bx_rst_n),
    .pix_data      (128'b0),
    .pix_valid     (1'b0),
    .str_data      (128'b0),
    .str_valid     (1'b0),
    .cfg_in_data   (8'b0),
    .cfg_in_valid  (1'b0),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (1'b0),
    .stub_data     (stub_data),
    .stub_valid    (stub_valid),
    .stub_ready    (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  always #(PERIOD / 2) clk    = ~clk;
  always #(PERIOD / 2) bx_clk = ~bx_clk;

  // -------------------------------------------------------------------------
  // Patterns
  // -------------------------------------------------------------------------

  // Each chain gets eight zeros, a walking one, its own length in zeros and
  // then random bits. A chain one flop short or long moves the one.
  localparam int MARK = 8;

  function automatic int stream_length(int chain);
    return MARK + 1 + 2 * CHAIN_LENGTH[chain] + TAIL;
  endfunction

  int cycles = 0;
  initial
    for (int chain = 0; chain < CHAINS; chain++)
      cycles = (stream_length(chain) > cycles) ? stream_length(chain) : cycles;

  bit stream [CHAINS][];
  initial begin
    int unsigned seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[stream_length(chain)];
      for (int bit_index = 0; bit_index < stream[chain].size(); bit_index++)
        stream[chain][bit_index] = (bit_index == MARK) ? 1'b1
                                 : (bit_index > MARK + CHAIN_LENGTH[chain]) ? 1'($urandom) : 1'b0;
    end
  end

  // -------------------------------------------------------------------------
  // Shift and compare
  // -------------------------------------------------------------------------

  // Inputs change and outputs are sampled on the falling edge, half a
  // period away from every capture.
  int errors       [CHAINS];
  int one_seen_at  [CHAINS];

  initial begin
    foreach (errors[chain]) begin
      errors[chain]      = 0;
      one_seen_at[chain] = -1;
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = cycle - CHAIN_LENGTH[chain];
        if (position >= 0 && position < stream[chain].size()) begin
          if (scan_out[chain] === 1'b1 && one_seen_at[chain] < 0 && position <= MARK + CHAIN_LENGTH[chain])
            one_seen_at[chain] = cycle;
          if (scan_out[chain] !== stream[chain][position]) begin
            if (errors[chain] < 4)
              $display("scan shift: chain %0d, cycle %0d: scan_out is %b, expected %b",
                       chain, cycle, scan_out[chain], stream[chain][position]);
            errors[chain]++;
          end
        end
        scan_in[chain] = (cycle < stream[chain].size()) ? stream[chain][cycle] : 1'b0;
      end
    end

    // Verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (errors[chain] == 0) begin
          $display("scan shift: chain %0d passed, %0d flops", chain, CHAIN_LENGTH[chain]);
        end else begin
          failed++;
          if (one_seen_at[chain] >= 0)
            $display("scan shift: chain %0d FAILED, %0d mismatches, the one left after %0d shifts, expected %0d",
                     chain, errors[chain], one_seen_at[chain] - MARK, CHAIN_LENGTH[chain]);
          else
            $display("scan shift: chain %0d FAILED, %0d mismatches, the one never left within %0d shifts",
                     chain, errors[chain], CHAIN_LENGTH[chain]);
        end
      end
      if (failed > 0)
        $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("scan shift: all %0d chains passed", CHAINS);
      $finish;
    end
  end

endmodule
