// ===========================================================================
// reset_x_tb.sv  Four-state reset check of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 7.5;
  localparam real BUNCH_PERIOD = 24.95;

  localparam real RESET_LENGTH  = 50.0;
  localparam int  BEFORE_CYCLES = 4;
  localparam int  IDLE_CYCLES   = 600;

  // Outputs are checked from this core edge after rst_n rises, and on every
  // core edge while rst_n is low.
  localparam int CHECK_FROM = 0;

  // -------------------------------------------------------------------------
  // Block at its idle inputs
  // -------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic bx_clk   = 1'b0;
  logic rst_n    = 1'b1;
  logic bx_rst_n = 1'b1;

  // The interface gives no idle level for the ready inputs. They are held
  // high, as a receiver that takes every word, so that the frames of empty
  // crossings leave and stub_data is seen while stub_valid is high.
  logic cfg_out_ready = 1'b1;
  logic stub_ready    = 1'b1;

  wire        cfg_in_ready;
  wire [7:0]  cfg_out_data;
  wire        cfg_out_valid;
  wire [47:0] stub_data;
  wire        stub_valid;
  wire [7:0]  scan_out;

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
    .cfg_out_ready (cfg_out_ready),
    .stub_data     (stub_data),
    .stub_valid    (stub_valid),
    .stub_ready    (stub_ready),
    .scan_in       (8'b0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0)
  );

  always #(CORE_PERIOD / 2)  clk    = ~clk;
  always #(BUNCH_PERIOD / 2) bx_clk = ~bx_clk;

  // -------------------------------------------------------------------------
  // Outputs at each core edge
  // -------------------------------------------------------------------------

  // The clocking block takes each output as it stands just before the rising
  // edge of clk, which is the value that a receiver captures.
  clocking edge_sample @(posedge clk);
    input cfg_in_ready, cfg_out_valid, stub_valid, cfg_out_data, stub_data, rst_n;
  endclocking

  // Checked on every edge from the first one in reset:
  //   cfg_in_ready, cfg_out_valid, stub_valid  known
  //   cfg_in_ready, stub_valid                 low while rst_n is low
  //   stub_data                                known, zero while stub_valid is low
  //   cfg_out_data                             known, zero while cfg_out_valid is low
  // Not checked:
  //   scan_out, which is defined only in shift mode
  //   every output before the resets are first asserted
  // The configuration link is held in reset while rst_n is low, so
  // cfg_out_valid must be known there although its level is not given.
  localparam int OUTPUTS = 5;

  localparam string NAMES [OUTPUTS] =
    '{"cfg_in_ready", "cfg_out_valid", "stub_valid", "stub_data", "cfg_out_data"};

  bit reset_seen     = 1'b0;
  int after_release  = 0;
  int edges_in_reset = 0;
  int edges_checked  = 0;
  int words_seen     = 0;
  int errors         = 0;
  int unknown_in_reset [OUTPUTS] = '{default: 0};
  int unknown_after    [OUTPUTS] = '{default: 0};

  task automatic report(string what);
    if (errors < 20)
      $display("reset check: %t, %s: %s", $realtime,
               edge_sample.rst_n ? $sformatf("release edge %0d", after_release)
                                 : $sformatf("reset edge %0d", edges_in_reset),
               what);
    errors++;
  endtask

  task automatic check_known();
    logic [OUTPUTS-1:0] unknown;
    unknown = {$isunknown(edge_sample.cfg_out_data), $isunknown(edge_sample.stub_data),
               $isunknown(edge_sample.stub_valid), $isunknown(edge_sample.cfg_out_valid),
               $isunknown(edge_sample.cfg_in_ready)};
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index]) begin
        report($sformatf("%s is unknown", NAMES[output_index]));
        if (edge_sample.rst_n)
          unknown_after[output_index]++;
        else
          unknown_in_reset[output_index]++;
      end
    end
  endtask

  // The phase follows rst_n as sampled at the edge, so that an edge in the
  // same step as a reset change is counted on the side it was sampled.
  always @(edge_sample) begin
    if (edge_sample.rst_n === 1'b0) begin
      reset_seen = 1'b1;
      edges_in_reset++;
      check_known();
      if (edge_sample.cfg_in_ready === 1'b1)
        report("cfg_in_ready is high in reset");
      if (edge_sample.stub_valid === 1'b1)
        report("stub_valid is high in reset");
    end else if (reset_seen) begin
      after_release++;
      if (after_release > CHECK_FROM) begin
        edges_checked++;
        check_known();
        if (edge_sample.stub_valid === 1'b1)
          words_seen++;
      end
    end

    // Data while valid is low
    if (reset_seen) begin
      if (edge_sample.stub_valid === 1'b0 && !$isunknown(edge_sample.stub_data)
          && edge_sample.stub_data != '0)
        report($sformatf("stub_data is %h while stub_valid is low", edge_sample.stub_data));
      if (edge_sample.cfg_out_valid === 1'b0 && !$isunknown(edge_sample.cfg_out_data)
          && edge_sample.cfg_out_data != '0)
        report($sformatf("cfg_out_data is %h while cfg_out_valid is low", edge_sample.cfg_out_data));
    end
  end

  // -------------------------------------------------------------------------
  // Reset sequence
  // -------------------------------------------------------------------------

  int unknown_before = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);

    // Before the resets act at least one output must still be unknown, or
    // the run has not started from an unknown state.
    repeat (BEFORE_CYCLES) @(posedge clk);
    @(negedge clk);
    unknown_before = $isunknown(cfg_in_ready) + $isunknown(cfg_out_valid) + $isunknown(stub_valid);
    if (unknown_before == 0)
      report("every control output is known before the resets act");

    // Both resets are held for the minimum length and released together.
    // They are asserted at a falling edge of bx_clk, so that the release
    // comes 12.4 ns before a rising edge.
    @(negedge bx_clk);
    rst_n    = 1'b0;
    bx_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    bx_rst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    @(negedge clk);

    // Verdict
    if (edges_in_reset < $rtoi(RESET_LENGTH / CORE_PERIOD))
      report($sformatf("only %0d edges checked in reset", edges_in_reset));
    if (edges_checked < IDLE_CYCLES - CHECK_FROM)
      report($sformatf("only %0d edges checked after release", edges_checked));
    // The link and the stub port must have left reset, or the checks above
    // saw nothing but reset values.
    if (cfg_in_ready !== 1'b1)
      report("cfg_in_ready never rose after release");
    if (words_seen == 0)
      report("no word on the stub port after release");

    $display("reset check: %0d of 3 control outputs unknown before reset", unknown_before);
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (unknown_in_reset[output_index] + unknown_after[output_index] > 0)
        $display("reset check: %s unknown on %0d edges in reset and %0d after release",
                 NAMES[output_index], unknown_in_reset[output_index], unknown_after[output_index]);
    $display("reset check: %0d edges in reset, %0d edges from %0d after release, %0d stub words",
             edges_in_reset, edges_checked, CHECK_FROM, words_seen);
    if (errors > 0)
      $fatal(1, "reset check: FAILED, %0d errors", errors);
    $display("reset check: end of run, passed");
    $finish;
  end

  // A run that stops short of the verdict has failed.
  initial begin
    #((BEFORE_CYCLES + IDLE_CYCLES + 40) * CORE_PERIOD + 2 * BUNCH_PERIOD + RESET_LENGTH);
    $fatal(1, "reset check: FAILED, the sequence did not end in time");
  end

endmodule
