// ===========================================================================
// writer_clear_tb.sv  Stale-word clearing of the writer unit
// ===========================================================================

`timescale 1ns / 1ps

module writer_clear_tb;

  import portofino_pkg::*;

  localparam real PERIOD      = 7.5;
  localparam int  SEQS        = 16;
  localparam int  INDICES     = 32;
  localparam int  RESET_LOW   = 8;
  localparam int  DRAIN_LIMIT = 2000;

  // ---------------------------------------------------------------------------
  // Writer unit
  // ---------------------------------------------------------------------------

  logic              clk      = 1'b0;
  logic              rst_n    = 1'b0;
  logic              rd_valid = 1'b0;
  logic [WORD_W-1:0] rd_word  = '0;
  logic [SEQ_W-1:0]  done_seq = '0;

  wire                         rd_pop;
  wire [SEQ_W-1:0]             closed_seq;
  wire [BANKS-1:0]             wr_en;
  wire [BANKS-1:0][ADDR_W-1:0] wr_addr;
  wire [BANKS-1:0][DATA_W-1:0] wr_data;
  wire                         core_rst_n;
  wire                         flush;
  wire                         core_open;
  wire                         clear_done;
  wire [XING_W-1:0]            discard_inc;
  wire [2:0]                   collision_inc;

  writer_unit dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bx_rst_n      (1'b1),
    .test_mode     (1'b0),
    .bx_closed     (1'b1),
    .rd_valid      (rd_valid),
    .rd_word       (rd_word),
    .rd_pop        (rd_pop),
    .closed_seq    (closed_seq),
    .done_seq      (done_seq),
    .wr_en         (wr_en),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .core_rst_n    (core_rst_n),
    .flush         (flush),
    .core_open     (core_open),
    .clear_done    (clear_done),
    .discard_inc   (discard_inc),
    .collision_inc (collision_inc)
  );

  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reference of the writer
  // ---------------------------------------------------------------------------

  // Words of each sequence, as bank and word index, and their contents
  logic [BANKS-1:0][INDICES-1:0] unwritten [SEQS];
  logic [BANKS-1:0][INDICES-1:0] listed    [SEQS];
  logic [DATA_W-1:0]             contents  [SEQS][BANKS][INDICES];
  logic [SEQS-1:0]               opened;

  logic [SEQ_W-1:0] pop_seq    = '0;
  logic [SEQ_W-1:0] clear_from = '0;
  logic [SEQ_W-1:0] last_closed = '0;
  int               errors     = 0;
  int               cleared    = 0;
  int               side_by_side = 0;

  function automatic logic [SEQ_W-1:0] lag(input logic [SEQ_W-1:0] later, input logic [SEQ_W-1:0] earlier);
    return later - earlier;
  endfunction

  // A list may be cleared once every lookup of its sequence has sampled
  function automatic logic list_open(input logic [SEQ_W-1:0] sequence_number);
    logic [SEQ_W-1:0] behind;
    behind = lag(done_seq, sequence_number);
    return behind >= 1 && behind <= 8;
  endfunction

  // Kept clusters by group, the lower slot winning a column
  task automatic record_crossing(input logic [SEQ_W-1:0] sequence_number, input logic [WORD_W-1:0] word);
    logic [9:0] column;
    int         group;
    int         bank;
    int         index;
    int         place;
    unwritten[sequence_number] = '0;
    listed[sequence_number]    = '0;
    opened[sequence_number]    = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < INDICES; i++) begin
        contents[sequence_number][b][i] = '0;
      end
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      column = word[16*k+5 +: 10];
      if (word[16*k+15] && column < 10'(COLUMNS)) begin
        group = int'(column) / 4;
        place = int'(column) % 4;
        bank  = group % BANKS;
        index = group / BANKS;
        unwritten[sequence_number][bank][index] = 1'b1;
        listed[sequence_number][bank][index]    = 1'b1;
        if (!contents[sequence_number][bank][index][8*place+7]) begin
          contents[sequence_number][bank][index][8*place +: 8] = {1'b1, sequence_number[SEQ_W-1], word[16*k +: 5], 1'b0};
        end
      end
    end
  endtask

  // Oldest popped sequence that still has words to write
  function automatic logic [SEQ_W-1:0] writing_seq();
    logic [SEQ_W-1:0] candidate;
    candidate = last_closed;
    for (int step = 0; step < SEQS; step++) begin
      if (candidate != pop_seq && unwritten[candidate] != '0) begin
        return candidate;
      end
      candidate = candidate + 1'b1;
    end
    return pop_seq;
  endfunction

  // ---------------------------------------------------------------------------
  // Port A checks
  // ---------------------------------------------------------------------------

  // Every cycle, each bank without a crossing word must clear one word of
  // the two oldest lists not yet passed, if either is open and holds a word
  // in that bank. A list is passed in the cycle that clears its last word,
  // and two lists can be passed at once.
  always @(posedge clk) begin
    logic [BANKS-1:0]              crossing_write;
    logic [SEQ_W-1:0]              first_list;
    logic [SEQ_W-1:0]              second_list;
    logic [SEQ_W-1:0]              sequence_number;
    logic [2:0]                    slot;
    logic [4:0]                    index;
    logic [SEQ_W-1:0]              holder;
    logic [INDICES-1:0]            waiting;
    logic                          first_done;
    logic                          second_done;

    if (core_rst_n && !flush && clear_done) begin
      first_list  = clear_from;
      second_list = clear_from + 1'b1;
      if (list_open(first_list) && list_open(second_list) && listed[first_list] != '0 && listed[second_list] != '0) begin
        side_by_side++;
      end

      // Crossing words
      for (int b = 0; b < BANKS; b++) begin
        crossing_write[b] = wr_en[b] && wr_data[b] != '0;
        if (crossing_write[b]) begin
          sequence_number = writing_seq();
          {slot, index} = wr_addr[b];
          if (slot != sequence_number[2:0] || !unwritten[sequence_number][b][index]) begin
            $error("writer check: bank %0d writes word %02h, which sequence %0d does not hold", b, wr_addr[b], sequence_number);
            errors++;
          end else if (wr_data[b] != contents[sequence_number][b][index]) begin
            $error("writer check: bank %0d writes %08h to word %02h, expected %08h",
                   b, wr_data[b], wr_addr[b], contents[sequence_number][b][index]);
            errors++;
          end
          if (!opened[sequence_number]) begin
            if (listed[sequence_number - 4'd8] != '0) begin
              $error("writer check: slot %0d opened for sequence %0d while the list of %0d holds words",
                     slot, sequence_number, sequence_number - 4'd8);
              errors++;
            end
            if (lag(sequence_number, done_seq) >= 8) begin
              $error("writer check: sequence %0d opened with done_seq at %0d", sequence_number, done_seq);
              errors++;
            end
            opened[sequence_number] = 1'b1;
          end
          unwritten[sequence_number][b][index] = 1'b0;
        end
      end

      // Stale words
      for (int b = 0; b < BANKS; b++) begin
        if (!crossing_write[b]) begin
          waiting = '0;
          if (list_open(second_list)) begin
            waiting = listed[second_list][b];
            holder  = second_list;
          end
          if (list_open(first_list) && listed[first_list][b] != '0) begin
            waiting = listed[first_list][b];
            holder  = first_list;
          end
          {slot, index} = wr_addr[b];
          if (waiting != '0 && !wr_en[b]) begin
            $error("writer check: bank %0d idle while sequence %0d has a word to clear in it", b, holder);
            errors++;
          end else if (wr_en[b] && slot == first_list[2:0] && list_open(first_list) && listed[first_list][b][index]) begin
            listed[first_list][b][index] = 1'b0;
            cleared++;
          end else if (wr_en[b] && slot == second_list[2:0] && list_open(second_list) && listed[second_list][b][index]) begin
            listed[second_list][b][index] = 1'b0;
            cleared++;
          end else if (wr_en[b]) begin
            $error("writer check: bank %0d clears word %02h, which no open list holds", b, wr_addr[b]);
            errors++;
          end
        end
      end

      first_done  = list_open(first_list) && listed[first_list] == '0;
      second_done = list_open(second_list) && listed[second_list] == '0;
      if (first_done && second_done) begin
        clear_from = clear_from + 4'd2;
      end else if (first_done) begin
        clear_from = clear_from + 4'd1;
      end

      // Pops and closes
      if (rd_pop) begin
        record_crossing(pop_seq, rd_word);
        pop_seq = pop_seq + 1'b1;
      end
      if (closed_seq != last_closed) begin
        if (closed_seq != last_closed + 1'b1 || unwritten[last_closed] != '0) begin
          $error("writer check: sequence %0d closed with words unwritten", last_closed);
          errors++;
        end
        last_closed = closed_seq;
      end
    end else begin
      pop_seq     = '0;
      clear_from  = '0;
      last_closed = '0;
      opened      = '0;
      for (int s = 0; s < SEQS; s++) begin
        unwritten[s] = '0;
        listed[s]    = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  logic [XING_W-1:0] crossing = '0;

  function automatic logic [15:0] cluster(input int column);
    return {1'b1, 10'(column), 5'($urandom_range(31))};
  endfunction

  // Lookups of the strip window. done_seq holds the oldest sequence with a
  // lookup pending, so it never passes the writer's closed sequence. It
  // stalls for a while and then jumps, which opens several lists at once.
  logic lookups_run = 1'b0;

  initial begin
    wait (lookups_run);
    forever begin
      repeat (1 + ($urandom_range(1) == 0 ? $urandom_range(2) : $urandom_range(40))) @(negedge clk);
      done_seq = done_seq + 4'($urandom_range(int'(lag(closed_seq, done_seq))));
    end
  end

  // Inputs change on the falling edge, away from the edges of the gated
  // clocks that load them.
  task automatic offer(input logic [BUS_W-1:0] slots);
    @(negedge clk);
    rd_word  = {crossing, slots};
    rd_valid = 1'b1;
    crossing = crossing + XING_W'(1 + ($urandom_range(7) == 0 ? $urandom_range(3) : 0));
    do begin
      @(posedge clk);
    end while (!rd_pop);
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      rd_valid = 1'b0;
    end
  endtask

  function automatic logic [BUS_W-1:0] random_slots();
    logic [BUS_W-1:0] slots;
    slots = '0;
    for (int k = 0; k < CLUSTERS; k++) begin
      if ($urandom_range(3) != 0) begin
        slots[16*k +: 16] = cluster($urandom_range(1023));
      end
    end
    return slots;
  endfunction

  int crossings = 2000;
  int wait_count;

  initial begin
    logic [BUS_W-1:0] slots;

    void'($value$plusargs("crossings=%d", crossings));

    repeat (RESET_LOW) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done);

    // Three words in bank 0 for the first list, and for the second a word in
    // bank 3 from slot 5 alone. Both lists open together, so bank 3 clears
    // the second list's word in the first cycle, beside the first list.
    slots = '0;
    slots[16*0 +: 16] = cluster(0);
    slots[16*1 +: 16] = cluster(40);
    slots[16*2 +: 16] = cluster(80);
    offer(slots);
    slots = '0;
    slots[16*5 +: 16] = cluster(12);
    offer(slots);
    idle(1);
    wait_count = 0;
    while (closed_seq != 4'd2 && wait_count < DRAIN_LIMIT) begin
      idle(1);
      wait_count++;
    end
    done_seq = 4'd2;
    idle(8);

    // Random crossings, with lookups that lag and then catch up
    lookups_run = 1'b1;
    for (int n = 0; n < crossings; n++) begin
      offer(random_slots());
      if ($urandom_range(2) == 0) begin
        idle($urandom_range(1, 2));
      end
    end
    idle(1);

    // Drain
    wait_count = 0;
    while ((pop_seq != last_closed || done_seq != closed_seq || clear_from != done_seq) && wait_count < DRAIN_LIMIT) begin
      @(posedge clk);
      wait_count++;
    end
    for (int s = 0; s < SEQS; s++) begin
      if (listed[s] != '0) begin
        $error("writer check: the list of sequence %0d still holds words after the drain", s);
        errors++;
      end
    end
    if (wait_count >= DRAIN_LIMIT) begin
      $error("writer check: no drain within %0d cycles", DRAIN_LIMIT);
      errors++;
    end

    $display("writer check: %0d words cleared, %0d cycles with both lists open and holding words",
             cleared, side_by_side);
    if (errors == 0) begin
      $display("writer check: passed");
    end else begin
      $display("writer check: FAILED, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD * 1000000);
    $error("writer check: watchdog");
    $finish;
  end

endmodule
