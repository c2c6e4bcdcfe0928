// ===========================================================================
// status_tb.sv  STATUS and TRUNC check at the ports
// ===========================================================================

`timescale 1ns / 1ps

module status_tb;

  localparam real CORE_PERIOD  = 7.5;
  localparam real BUNCH_PERIOD = 24.95;
  localparam real RESET_LENGTH = 50.0;

  // The bank clear takes 256 core cycles after a reset
  localparam int OPEN_CYCLES  = 1000;
  localparam int LINK_CYCLES  = 100;
  localparam int FRAME_CYCLES = 400;

  // trunc_inc is registered in the framer before the counter adds it
  localparam int COUNT_SETTLE_CYCLES = 8;

  localparam logic [5:0] REG_CAP       = 6'h0C;
  localparam logic [5:0] REG_STATUS    = 6'h0F;
  localparam logic [5:0] REG_TRUNCATED = 6'h14;
  localparam logic [5:0] REG_CLEAR     = 6'h1F;

  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ  = 2'b10;

  // One strip cluster and one pixel cluster that match at the reset
  // parameters: chip 0, offset 0, window 7, rows 0 to 15, bend 0.
  localparam int STRIP_POSITION = 200;
  localparam int PIXEL_ROW      = 5;

  // -------------------------------------------------------------------------
  // Block and its inputs
  // -------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic bx_clk   = 1'b0;
  logic rst_n    = 1'b1;
  logic bx_rst_n = 1'b1;

  logic [127:0] pix_data      = '0;
  logic         pix_valid     = 1'b0;
  logic [127:0] str_data      = '0;
  logic         str_valid     = 1'b0;
  logic [7:0]   cfg_in_data   = '0;
  logic         cfg_in_valid  = 1'b0;
  logic         cfg_out_ready = 1'b1;
  logic         stub_ready    = 1'b1;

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
    .pix_data      (pix_data),
    .pix_valid     (pix_valid),
    .str_data      (str_data),
    .str_valid     (str_valid),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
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
  // Checks and their verdicts
  // -------------------------------------------------------------------------

  localparam int CHECKS = 6;

  localparam string CHECK_NAMES [CHECKS] = '{
    "after_reset", "first_truncation", "bunch_reset", "clear", "second_truncation", "core_reset"};

  int current = 0;
  int errors [CHECKS] = '{default: 0};

  task automatic report(string what);
    if (errors[current] < 20)
      $display("status check: %s: %s at %t", CHECK_NAMES[current], what, $realtime);
    errors[current]++;
  endtask

  // -------------------------------------------------------------------------
  // Port monitor
  // -------------------------------------------------------------------------

  // Outputs as they stand just before each rising edge of clk
  clocking sample @(posedge clk);
    input cfg_in_ready, cfg_out_valid, cfg_out_data, stub_valid, stub_data;
  endclocking

  bit         watching = 1'b0;
  logic [7:0] answer [$];
  int         truncated_headers = 0;
  logic [7:0] header_count;
  logic [7:0] header_truncated;

  always @(sample) begin
    if (watching) begin
      if ($isunknown(sample.cfg_out_valid) || $isunknown(sample.stub_valid) || $isunknown(sample.cfg_in_ready))
        report("a control output is unknown");
      if (sample.cfg_out_valid === 1'b1)
        answer.push_back(sample.cfg_out_data);
      if (sample.stub_valid === 1'b1 && sample.stub_data[47:34] === '1 && sample.stub_data[17:10] != 0) begin
        truncated_headers++;
        header_count     = sample.stub_data[25:18];
        header_truncated = sample.stub_data[17:10];
      end
    end
  end

  // -------------------------------------------------------------------------
  // Configuration link
  // -------------------------------------------------------------------------

  task automatic send_byte(logic [7:0] value);
    int waited;
    @(negedge clk);
    cfg_in_valid = 1'b1;
    cfg_in_data  = value;
    waited       = 0;
    do begin
      @(sample);
      waited++;
    end while (sample.cfg_in_ready !== 1'b1 && waited < LINK_CYCLES);
    @(negedge clk);
    cfg_in_valid = 1'b0;
    cfg_in_data  = '0;
    if (waited >= LINK_CYCLES)
      report($sformatf("byte %h not taken within %0d cycles", value, LINK_CYCLES));
  endtask

  task automatic write_register(logic [5:0] address, logic [7:0] value);
    send_byte({WRITE, address});
    send_byte(value);
  endtask

  task automatic read_register(logic [5:0] address, output logic [7:0] value);
    int waited;
    answer.delete();
    send_byte({READ, address});
    waited = 0;
    while (answer.size() < 2 && waited < LINK_CYCLES) begin
      @(sample);
      waited++;
    end
    value = 'x;
    if (answer.size() < 2)
      report($sformatf("read of %h not answered", address));
    else if (answer[0] !== {READ, address})
      report($sformatf("read of %h echoed as %h", address, answer[0]));
    else
      value = answer[1];
  endtask

  // -------------------------------------------------------------------------
  // STATUS against TRUNCATED
  // -------------------------------------------------------------------------

  // STATUS is read first and TRUNCATED right after it, while no stub can be
  // dropped, so both reads see the same count.
  task automatic check_status(logic expected_trunc, logic expected_open, int expected_count);
    logic [7:0] status;
    logic [7:0] low;
    logic [7:0] high;
    int         count;

    read_register(REG_STATUS, status);
    read_register(REG_TRUNCATED, low);
    read_register(REG_TRUNCATED + 6'd1, high);
    count = {high, low};
    $display("status check: %s: STATUS %h, TRUNCATED %h%h", CHECK_NAMES[current], status, high, low);

    if ($isunknown(status) || $isunknown({high, low})) begin
      report("STATUS or TRUNCATED reads unknown");
      return;
    end
    if (status[7:2] != 0)
      report($sformatf("STATUS[7:2] is %b, expected 0", status[7:2]));
    if (status[1] !== expected_trunc)
      report($sformatf("TRUNC is %b, expected %b (STATUS %h)", status[1], expected_trunc, status));
    if (status[0] !== expected_open)
      report($sformatf("STATUS bit 0 is %b, expected %b", status[0], expected_open));
    if (count != expected_count)
      report($sformatf("TRUNCATED is %0d, expected %0d", count, expected_count));
    if (status[1] !== (count != 0))
      report($sformatf("TRUNC is %b while TRUNCATED is %0d", status[1], count));
  endtask

  // STATUS bit 0 must rise within OPEN_CYCLES, and TRUNC keep its value
  task automatic wait_open(logic expected_trunc);
    logic [7:0] status;
    int         polls;
    bit         wrong;
    polls = 0;
    wrong = 1'b0;
    do begin
      read_register(REG_STATUS, status);
      if (!wrong && status[1] !== expected_trunc) begin
        report($sformatf("TRUNC is %b while closed, expected %b", status[1], expected_trunc));
        wrong = 1'b1;
      end
      if (status[0] !== 1'b1)
        repeat (16) @(negedge clk);
      polls++;
    end while (status[0] !== 1'b1 && polls * 24 < OPEN_CYCLES);
    if (status[0] !== 1'b1)
      report($sformatf("STATUS bit 0 not set within %0d cycles", OPEN_CYCLES));

    // The bunch side learns of the opening through its synchronizer
    repeat (4) @(negedge bx_clk);
  endtask

  // -------------------------------------------------------------------------
  // Stimulus
  // -------------------------------------------------------------------------

  function automatic real distance_to_edge(real at, real first_edge, real period);
    real phase;
    phase = at - first_edge;
    phase = phase - period * $floor(phase / period);
    return (phase < period - phase) ? phase : period - phase;
  endfunction

  // Both ends of the pulse keep 0.4 ns from every clk edge and from the
  // rising edges of bx_clk, since a netlist without delays would race at
  // the flops. The release keeps 3 ns from a rising edge of bx_clk, as the
  // interface asks of bx_rst_n.
  task automatic pulse_reset(bit core, bit bunch);
    real start;
    start = $realtime;
    while (distance_to_edge(start, 0.0, CORE_PERIOD / 2) < 0.4
           || distance_to_edge(start + RESET_LENGTH, 0.0, CORE_PERIOD / 2) < 0.4
           || distance_to_edge(start, BUNCH_PERIOD / 2, BUNCH_PERIOD) < 0.4
           || distance_to_edge(start + RESET_LENGTH, BUNCH_PERIOD / 2, BUNCH_PERIOD) < 3.0)
      start += 0.25;
    #(start - $realtime);
    if (core)
      rst_n = 1'b0;
    if (bunch)
      bx_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    bx_rst_n = 1'b1;
    repeat (4) @(negedge clk);
  endtask

  // One crossing that carries the matching pair. With CAP at 0 its stub is
  // dropped, and the frame's header shows it.
  task automatic send_pair();
    int seen;
    int waited;
    seen = truncated_headers;

    @(negedge bx_clk);
    str_data  = {1'b1, 2'd0, 2'd0, 11'(STRIP_POSITION)};
    pix_data  = {1'b1, 10'(STRIP_POSITION / 2), 1'b0, 4'(PIXEL_ROW)};
    str_valid = 1'b1;
    pix_valid = 1'b1;
    @(negedge bx_clk);
    str_data  = '0;
    pix_data  = '0;
    str_valid = 1'b0;
    pix_valid = 1'b0;

    waited = 0;
    while (truncated_headers == seen && waited < FRAME_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (truncated_headers == seen) begin
      report($sformatf("no frame header with a dropped stub within %0d cycles", FRAME_CYCLES));
      return;
    end
    $display("status check: %s: header with count %0d, truncated %0d", CHECK_NAMES[current], header_count,
             header_truncated);
    if (header_count != 0 || header_truncated != 1)
      report("header does not show one dropped stub");
    repeat (COUNT_SETTLE_CYCLES) @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  task automatic verdict(int check);
    $display("status check: %s: %s", CHECK_NAMES[check],
             errors[check] == 0 ? "passed" : $sformatf("FAILED with %0d errors", errors[check]));
  endtask

  initial begin
    logic [7:0] cap;
    $timeformat(-9, 1, " ns", 0);

    // Both resets from the unknown start, before the first clock edge, since
    // the RTL's assertions fail on a clock edge out of reset with unknown
    // state. CAP 0 is written before the block opens, so that every frame
    // drops its stubs.
    current = 0;
    #0.5;
    pulse_reset(1'b1, 1'b1);
    watching = 1'b1;
    check_status(1'b0, 1'b0, 0);
    write_register(REG_CAP, 8'h00);
    read_register(REG_CAP, cap);
    if (cap !== 8'h00)
      report($sformatf("CAP reads %h after the write of 00", cap));
    wait_open(1'b0);
    check_status(1'b0, 1'b1, 0);

    // Set by the first dropped stub
    current = 1;
    send_pair();
    check_status(1'b1, 1'b1, 1);

    // Kept through bx_rst_n, and the block closes until the banks are clear
    current = 2;
    pulse_reset(1'b0, 1'b1);
    check_status(1'b1, 1'b0, 1);
    wait_open(1'b1);
    check_status(1'b1, 1'b1, 1);

    // Cleared by a write to CLEAR
    current = 3;
    write_register(REG_CLEAR, 8'h00);
    repeat (2) @(negedge clk);
    check_status(1'b0, 1'b1, 0);

    // Set again by the next dropped stub
    current = 4;
    send_pair();
    check_status(1'b1, 1'b1, 1);

    // Cleared by rst_n
    current = 5;
    pulse_reset(1'b1, 1'b0);
    check_status(1'b0, 1'b0, 0);

    for (int check = 0; check < CHECKS; check++)
      verdict(check);
    if (errors.sum() > 0)
      $fatal(1, "status check: FAILED, %0d errors", errors.sum());
    $display("status check: end of run, passed");
    $finish;
  end

  // A run that stops short of the verdict has failed
  initial begin
    #(4 * OPEN_CYCLES * CORE_PERIOD + 2 * FRAME_CYCLES * CORE_PERIOD + 100 * LINK_CYCLES * CORE_PERIOD);
    $fatal(1, "status check: FAILED, the run did not end in time");
  end

endmodule
