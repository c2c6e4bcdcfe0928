// ===========================================================================
// reset_x_tb.sv  Four-state reset check of the netlist
// ===========================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD  = 7.5;
  localparam real BUNCH_PERIOD = 24.95;

  localparam real RESET_LENGTH    = 50.0;
  localparam int  BEFORE_CYCLES   = 4;
  localparam int  QUIET_CYCLES    = 600;
  localparam int  TRAFFIC_CYCLES  = 300;

  // Core cycles after a single reset. They cover the bank clear (256
  // cycles), the open handshake and about twenty frames of traffic.
  localparam int RECOVERY_CYCLES = 800;

  // stub_valid may stay high on the first three core edges after bx_rst_n
  // falls, while the request crosses its two-stage synchronizer.
  localparam int BUNCH_SETTLE_EDGES = 3;

  // Frames leave about every 27 core cycles under traffic
  localparam int FRAME_WAIT_CYCLES = 200;

  // -------------------------------------------------------------------------
  // Block and its inputs
  // -------------------------------------------------------------------------

  logic clk      = 1'b0;
  logic bx_clk   = 1'b0;
  logic rst_n    = 1'b1;
  logic bx_rst_n = 1'b1;

  logic [127:0] pix_data     = '0;
  logic         pix_valid    = 1'b0;
  logic [127:0] str_data     = '0;
  logic         str_valid    = 1'b0;
  logic [7:0]   cfg_in_data  = '0;
  logic         cfg_in_valid = 1'b0;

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
  // Sequences
  // -------------------------------------------------------------------------

  // The simulator starts every flop and memory word unknown at once, and it
  // cannot start one domain unknown while the other runs from a known state.
  // From the unknown start, either reset alone leaves the other domain
  // unknown, and its values reach stub_valid through the crossings. Only the
  // first sequence therefore starts unknown. The single resets start from
  // the state that it and the traffic left, so they show that a reset of one
  // domain in mid-traffic brings no unknown value to an output, not that it
  // clears an unknown domain. A random start before a single reset is left
  // to the two-state runs of the top-level testbench.
  localparam int SEQUENCES = 3;
  localparam int BOTH      = 0;
  localparam int CORE      = 1;
  localparam int BUNCH     = 2;

  localparam string SEQUENCE_NAMES [SEQUENCES] = '{"both", "core", "bunch"};

  // -------------------------------------------------------------------------
  // Cluster and configuration traffic
  // -------------------------------------------------------------------------

  // A generator of its own keeps the words the same in every simulator.
  logic [31:0] random_state = 32'h2545_f491;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  bit traffic = 1'b0;

  // Six strip clusters a crossing, each with a pixel cluster inside its
  // window at the reset parameters, so that stubs leave in every frame.
  always @(negedge bx_clk) begin : cluster_driver
    logic [127:0] pixels;
    logic [127:0] strips;
    pixels = '0;
    strips = '0;
    if (traffic) begin
      for (int slot = 0; slot < 6; slot++) begin
        int strip;
        int place;
        strip = random_below(1920);
        place = strip + random_below(15) - 7;
        if (place < 0 || place > 1919)
          place = strip;
        strips[16*slot +: 16] = {1'b1, 2'd0, 2'(random_below(4)), 11'(strip)};
        pixels[16*slot +: 16] = {1'b1, 10'(place / 2), 1'(place % 2), 4'(random_below(16))};
      end
    end
    pix_valid = traffic;
    str_valid = traffic;
    pix_data  = pixels;
    str_data  = strips;
  end

  // Reads of STATUS (0x0F) follow each other for as long as traffic runs
  localparam logic [7:0] READ_STATUS = 8'h8F;

  always @(negedge clk) begin
    cfg_in_valid = traffic;
    cfg_in_data  = traffic ? READ_STATUS : 8'h00;
  end

  // -------------------------------------------------------------------------
  // Outputs at each core edge
  // -------------------------------------------------------------------------

  // The clocking block takes each output as it stands just before the rising
  // edge of clk, which is the value that a receiver captures.
  clocking edge_sample @(posedge clk);
    input cfg_in_ready, cfg_out_valid, stub_valid, cfg_out_data, stub_data, rst_n, bx_rst_n;
  endclocking

  // Checked on every edge from the first one in reset:
  //   cfg_in_ready, cfg_out_valid, stub_valid  known
  //   cfg_in_ready, stub_valid                 low while rst_n is low
  //   stub_valid                               low while bx_rst_n is low, from
  //                                            the fourth edge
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

  int current  = -1;
  bit checking = 1'b0;

  int edges_in_reset   [SEQUENCES] = '{default: 0};
  int edges_after      [SEQUENCES] = '{default: 0};
  int words_seen       [SEQUENCES] = '{default: 0};
  int stub_words       [SEQUENCES] = '{default: 0};
  int restart_edge     [SEQUENCES] = '{default: 0};
  int open_edge        [SEQUENCES] = '{default: 0};
  bit ready_seen       [SEQUENCES] = '{default: 1'b0};
  bit frame_missed     [SEQUENCES] = '{default: 1'b0};
  int errors           [SEQUENCES] = '{default: 0};
  int unknown_in_reset [SEQUENCES][OUTPUTS];
  int unknown_after    [SEQUENCES][OUTPUTS];

  int  bunch_low_edges = 0;
  bit  in_reset        = 1'b0;
  bit  status_next     = 1'b0;

  task automatic report(string what);
    if (errors[current] < 20)
      $display("reset check: %t, %s, %s: %s", $realtime, SEQUENCE_NAMES[current],
               in_reset ? $sformatf("reset edge %0d", edges_in_reset[current])
                        : $sformatf("release edge %0d", edges_after[current]),
               what);
    errors[current]++;
  endtask

  task automatic check_known();
    logic [OUTPUTS-1:0] unknown;
    unknown = {$isunknown(edge_sample.cfg_out_data), $isunknown(edge_sample.stub_data),
               $isunknown(edge_sample.stub_valid), $isunknown(edge_sample.cfg_out_valid),
               $isunknown(edge_sample.cfg_in_ready)};
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown[output_index]) begin
        report($sformatf("%s is unknown", NAMES[output_index]));
        if (in_reset)
          unknown_in_reset[current][output_index]++;
        else
          unknown_after[current][output_index]++;
      end
    end
  endtask

  function automatic string edge_name(int edge_number);
    return edge_number == 0 ? "none" : $sformatf("%0d", edge_number);
  endfunction

  function automatic bit is_header(logic [47:0] word);
    return word[47:34] == '1;
  endfunction

  // The phase follows the resets as sampled at the edge, so that an edge in
  // the same step as a reset change is counted on the side it was sampled.
  always @(edge_sample) begin
    if (checking) begin
      in_reset = edge_sample.rst_n !== 1'b1 || edge_sample.bx_rst_n !== 1'b1;
      if (edge_sample.bx_rst_n === 1'b0)
        bunch_low_edges++;
      else
        bunch_low_edges = 0;

      if (in_reset)
        edges_in_reset[current]++;
      else
        edges_after[current]++;
      check_known();

      // Ports closed in reset
      if (edge_sample.rst_n === 1'b0) begin
        if (edge_sample.cfg_in_ready === 1'b1)
          report("cfg_in_ready is high in reset");
        if (edge_sample.stub_valid === 1'b1)
          report("stub_valid is high in reset");
      end
      if (bunch_low_edges > BUNCH_SETTLE_EDGES && edge_sample.stub_valid === 1'b1)
        report($sformatf("stub_valid is high %0d edges after bx_rst_n fell", bunch_low_edges));

      // Port activity after release
      if (!in_reset && edge_sample.cfg_in_ready === 1'b1)
        ready_seen[current] = 1'b1;
      if (!in_reset && edge_sample.stub_valid === 1'b1) begin
        words_seen[current]++;
        if (!is_header(edge_sample.stub_data))
          stub_words[current]++;
        else if (edge_sample.stub_data[0] === 1'b1 && restart_edge[current] == 0)
          restart_edge[current] = edges_after[current];
      end

      // STATUS answers, each after the echo of its command
      if (edge_sample.rst_n !== 1'b1) begin
        status_next = 1'b0;
      end else if (edge_sample.cfg_out_valid === 1'b1) begin
        if (status_next && edge_sample.cfg_out_data[0] === 1'b1 && !in_reset && open_edge[current] == 0)
          open_edge[current] = edges_after[current];
        status_next = !status_next && edge_sample.cfg_out_data === READ_STATUS;
      end

      // Data while valid is low
      if (edge_sample.stub_valid === 1'b0 && !$isunknown(edge_sample.stub_data)
          && edge_sample.stub_data != '0)
        report($sformatf("stub_data is %h while stub_valid is low", edge_sample.stub_data));
      if (edge_sample.cfg_out_valid === 1'b0 && !$isunknown(edge_sample.cfg_out_data)
          && edge_sample.cfg_out_data != '0)
        report($sformatf("cfg_out_data is %h while cfg_out_valid is low", edge_sample.cfg_out_data));
    end
  end

  // -------------------------------------------------------------------------
  // Reset pulses
  // -------------------------------------------------------------------------

  function automatic real edge_distance(real time_ns, real first, real period);
    real offset;
    offset = time_ns - first;
    offset = offset - period * $floor(offset / period);
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  // The pulse is exactly RESET_LENGTH long, so only its start moves. Both of
  // its ends keep 0.4 ns from every edge of clk and the start from every
  // rising edge of bx_clk, because a zero-delay netlist would otherwise race
  // at the flops. The end also keeps 3 ns from a rising edge of bx_clk, as
  // the interface requires of bx_rst_n.
  task automatic pulse(int sequence_index, bit core, bit bunch);
    real start;
    start = $realtime;
    while (edge_distance(start, 0.0, CORE_PERIOD / 2) < 0.4
           || edge_distance(start + RESET_LENGTH, 0.0, CORE_PERIOD / 2) < 0.4
           || edge_distance(start, BUNCH_PERIOD / 2, BUNCH_PERIOD) < 0.4
           || edge_distance(start + RESET_LENGTH, BUNCH_PERIOD / 2, BUNCH_PERIOD) < 3.0)
      start += 0.25;
    #(start - $realtime);

    current  = sequence_index;
    checking = 1'b1;
    $display("reset check: sequence %s: %s low at %t for %.1f ns", SEQUENCE_NAMES[current],
             core && bunch ? "rst_n and bx_rst_n" : core ? "rst_n" : "bx_rst_n", $realtime, RESET_LENGTH);
    if (core)
      rst_n = 1'b0;
    if (bunch)
      bx_rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n    = 1'b1;
    bx_rst_n = 1'b1;
  endtask

  // A single reset is applied while a frame is being sent, after a word
  // other than the header has left. Without such a word it is applied late
  // and the sequence fails.
  task automatic wait_mid_frame(int sequence_index);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(stub_valid === 1'b1 && !is_header(stub_data)) && waited < FRAME_WAIT_CYCLES);
    frame_missed[sequence_index] = waited >= FRAME_WAIT_CYCLES;
    @(negedge clk);
  endtask

  // -------------------------------------------------------------------------
  // Run
  // -------------------------------------------------------------------------

  int unknown_before = 0;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    foreach (unknown_in_reset[sequence_index, output_index]) begin
      unknown_in_reset[sequence_index][output_index] = 0;
      unknown_after[sequence_index][output_index]    = 0;
    end

    // Before the resets act at least one output must still be unknown, or
    // the run has not started from an unknown state.
    repeat (BEFORE_CYCLES) @(posedge clk);
    @(negedge clk);
    unknown_before = $isunknown(cfg_in_ready) + $isunknown(cfg_out_valid) + $isunknown(stub_valid);
    if (unknown_before == 0) begin
      current = BOTH;
      report("every control output is known before the resets act");
    end

    // Both resets from the unknown start, inputs idle
    @(negedge bx_clk);
    pulse(BOTH, 1'b1, 1'b1);
    repeat (QUIET_CYCLES) @(posedge clk);

    // Traffic on every input port
    @(negedge clk);
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge clk);

    // Core reset alone
    wait_mid_frame(CORE);
    pulse(CORE, 1'b1, 1'b0);
    repeat (RECOVERY_CYCLES) @(posedge clk);

    // Bunch reset alone
    wait_mid_frame(BUNCH);
    pulse(BUNCH, 1'b0, 1'b1);
    repeat (RECOVERY_CYCLES) @(posedge clk);
    @(negedge clk);

    // Verdict of each sequence
    $display("reset check: %0d of 3 control outputs unknown before reset", unknown_before);
    for (int sequence_index = 0; sequence_index < SEQUENCES; sequence_index++) begin
      current = sequence_index;
      in_reset = 1'b0;

      // The reset must have acted and the block must have opened again, or
      // the checks saw nothing but reset values or a stopped block.
      if (frame_missed[current])
        report($sformatf("no frame in progress within %0d edges before the reset", FRAME_WAIT_CYCLES));
      if (edges_in_reset[current] < $rtoi(RESET_LENGTH / CORE_PERIOD))
        report($sformatf("only %0d edges checked in reset", edges_in_reset[current]));
      if (edges_after[current] < (current == BOTH ? QUIET_CYCLES : RECOVERY_CYCLES))
        report($sformatf("only %0d edges checked after release", edges_after[current]));
      if (!ready_seen[current])
        report("cfg_in_ready never high after release");
      if (words_seen[current] == 0)
        report("no word on the stub port after release");
      if (restart_edge[current] == 0)
        report("no frame header with restart after release");
      if (current != BOTH && stub_words[current] == 0)
        report("no stub after release");
      if (current != BOTH && open_edge[current] == 0)
        report("STATUS never read as open after release");

      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (unknown_in_reset[current][output_index] + unknown_after[current][output_index] > 0)
          $display("reset check: %s: %s unknown on %0d edges in reset and %0d after release",
                   SEQUENCE_NAMES[current], NAMES[output_index], unknown_in_reset[current][output_index],
                   unknown_after[current][output_index]);
      $display("reset check: %s: first restart header at release edge %s, STATUS first open at release edge %s",
               SEQUENCE_NAMES[current], edge_name(restart_edge[current]), edge_name(open_edge[current]));
      $display("reset check: sequence %s: %s, %0d edges in reset, %0d after release, %0d stub port words, %0d with stubs",
               SEQUENCE_NAMES[current], errors[current] == 0 ? "passed" : $sformatf("FAILED with %0d errors", errors[current]),
               edges_in_reset[current], edges_after[current], words_seen[current], stub_words[current]);
    end

    if (errors.sum() > 0)
      $fatal(1, "reset check: FAILED, %0d errors", errors.sum());
    $display("reset check: end of run, passed");
    $finish;
  end

  // A run that stops short of the verdict has failed.
  initial begin
    #((BEFORE_CYCLES + QUIET_CYCLES + TRAFFIC_CYCLES + 2 * (RECOVERY_CYCLES + FRAME_WAIT_CYCLES) + 40) * CORE_PERIOD
      + 4 * BUNCH_PERIOD + 3 * RESET_LENGTH);
    $fatal(1, "reset check: FAILED, the sequence did not end in time");
  end

endmodule
