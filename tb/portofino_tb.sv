// ===========================================================================
// portofino_tb.sv  Self-checking top-level testbench
// ===========================================================================

`timescale 1ns / 1ps

module portofino_tb;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real BX_PERIOD    = 24.95;
  localparam real RESET_LENGTH = 50.0;
  localparam int  CLEAR_CYCLES = 256;

  // The workload offers six strip clusters a crossing and must sustain this
  // share of them, whatever the two clock periods of the run are
  localparam int  WORKLOAD_STRIPS = 6;
  localparam real RATE_SHARE      = 0.998;

  localparam logic [5:0] REG_CHIP0      = 6'h00;
  localparam logic [5:0] REG_SEG        = 6'h08;
  localparam logic [5:0] REG_CAP        = 6'h0C;
  localparam logic [5:0] REG_WIDTH      = 6'h0D;
  localparam logic [5:0] REG_TAG        = 6'h0E;
  localparam logic [5:0] REG_STATUS     = 6'h0F;
  localparam logic [5:0] REG_FRAMES     = 6'h10;
  localparam logic [5:0] REG_STUBS      = 6'h12;
  localparam logic [5:0] REG_TRUNCATED  = 6'h14;
  localparam logic [5:0] REG_DISCARDED  = 6'h16;
  localparam logic [5:0] REG_COLLISIONS = 6'h18;
  localparam logic [5:0] REG_LOOKUPS    = 6'h1A;
  localparam logic [5:0] REG_CLEAR      = 6'h1F;

  localparam logic [23:0] EMPTY_STUB = 24'hFFFFFF;

  // traffic kinds
  localparam int EMPTY    = 0;
  localparam int MODERATE = 1;
  localparam int WORKLOAD = 2;
  localparam int BURST    = 3;
  localparam int DENSE    = 4;
  localparam int EDGE     = 5;
  localparam int COLLIDE  = 6;
  localparam int PAIRED   = 7;
  localparam int MARKED   = 8;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic         clk           = 1'b0;
  logic         bx_clk        = 1'b0;
  logic         rst_n         = 1'b1;
  logic         bx_rst_n      = 1'b1;
  logic [127:0] pix_data      = '0;
  logic         pix_valid     = 1'b0;
  logic [127:0] str_data      = '0;
  logic         str_valid     = 1'b0;
  logic [7:0]   cfg_in_data   = '0;
  logic         cfg_in_valid  = 1'b0;
  logic         cfg_in_ready;
  logic [7:0]   cfg_out_data;
  logic         cfg_out_valid;
  logic         cfg_out_ready = 1'b1;
  logic [47:0]  stub_data;
  logic         stub_valid;
  logic         stub_ready    = 1'b1;
  logic [7:0]   scan_in       = '0;
  logic [7:0]   scan_out;
  logic         scan_en       = 1'b0;
  logic         test_mode     = 1'b0;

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
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode)
  );

  // ---------------------------------------------------------------------------
  // Run settings and errors
  // ---------------------------------------------------------------------------

  string       test_name     = "smoke";
  string       cases_dir     = "tests/cases";
  int unsigned seed          = 1;
  real         clk_period    = 7.5;
  real         bx_phase      = 3.0;
  real         clk_fall_time = 0.0;
  int unsigned random_state  = 32'h2545F491;
  int          errors        = 0;
  int          max_errors    = 25;
  logic        checks_on     = 1'b0;
  int          start_edges   = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, errors);
      $finish;
    end
  endfunction

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % unsigned'(high - low + 1));
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int saturate(int value, int limit);
    return (value > limit) ? limit : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  logic bx_hold = 1'b0;

  // A held bunch clock stays low and restarts on its own phase grid
  task automatic start_clocks();
    fork
      forever begin
        #(clk_period / 2.0);
        clk = 1'b1;
        #(clk_period / 2.0);
        clk = 1'b0;
        clk_fall_time = $realtime;
      end
      begin
        #(bx_phase);
        forever begin
          while (bx_hold) #(BX_PERIOD);
          bx_clk = 1'b1;
          #(BX_PERIOD / 2.0);
          bx_clk = 1'b0;
          #(BX_PERIOD / 2.0);
        end
      end
    join_none
  endtask

  function automatic real phase_distance(real time_ns, real first, real period);
    real offset;
    real remainder;
    offset    = time_ns - first;
    remainder = offset - period * $floor(offset / period);
    return (remainder < period - remainder) ? remainder : period - remainder;
  endfunction

  function automatic real clk_edge_distance(real time_ns);
    return phase_distance(time_ns, clk_period / 2.0, clk_period);
  endfunction

  function automatic real bx_edge_distance(real time_ns);
    return phase_distance(time_ns, bx_phase, BX_PERIOD);
  endfunction

  task automatic at_clk_fall();
    if ($realtime != clk_fall_time) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Parameter sets
  // ---------------------------------------------------------------------------

  typedef logic [13:0][7:0] regs_t;

  typedef struct {
    real        from_ns;
    logic [3:0] tag;
    regs_t      regs;
  } param_entry_t;

  param_entry_t params[$];
  regs_t        written_regs;
  logic [3:0]   written_tag = '0;

  function automatic regs_t reset_regs();
    regs_t regs;
    for (int i = 0; i < 12; i++) regs[i] = 8'hF0;
    regs[12] = 8'h40;
    regs[13] = 8'h03;
    return regs;
  endfunction

  function automatic void push_params(real from_ns);
    param_entry_t entry;
    entry.from_ns = from_ns;
    entry.tag     = written_tag;
    entry.regs    = written_regs;
    params.push_back(entry);
  endfunction

  // ---------------------------------------------------------------------------
  // Crossing records
  // ---------------------------------------------------------------------------

  typedef struct {
    real          time_ns;
    int           number;
    int           epoch;
    logic         pix_valid;
    logic         str_valid;
    logic [127:0] pix;
    logic [127:0] str;
  } crossing_t;

  crossing_t crossings[$];
  int        bx_edges    = 0;
  int        bx_epoch    = 0;
  int        last_number = -1;
  int        first_edge  = 3;

  always @(posedge bx_clk) begin : crossing_monitor
    crossing_t record;
    if (!bx_rst_n) bx_edges = 0;
    else bx_edges++;
    record.time_ns   = $realtime;
    record.number    = (bx_rst_n && bx_edges >= first_edge && bx_epoch > 0) ? (bx_edges - first_edge) % 2048 : -1;
    record.epoch     = bx_epoch;
    record.pix_valid = pix_valid;
    record.str_valid = str_valid;
    record.pix       = pix_data;
    record.str       = str_data;
    crossings.push_back(record);
    last_number = record.number;
  end

  function automatic int find_crossing(int epoch, int number);
    for (int i = crossings.size() - 1; i >= 0; i--) begin
      if (crossings[i].epoch < epoch) break;
      if (crossings[i].epoch == epoch && crossings[i].number == number) return i;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Reference matching
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0][23:0] stub;
    logic [3:0]       stubs;
    logic [3:0]       lookups;
    logic [3:0]       collisions;
    logic [4:0]       clusters;
    logic [3:0]       strips;
  } result_t;

  function automatic result_t match_crossing(int index, regs_t regs, int place);
    result_t   result;
    crossing_t record;
    int        columns[8];
    int        positions[8];
    int        rows[8];
    int        pixels;

    result = '0;
    pixels = 0;
    record = crossings[index];

    // pixel clusters
    if (record.pix_valid) begin
      for (int k = 0; k < 8; k++) begin
        logic [15:0] slot;
        int          column;
        logic        taken;
        slot   = record.pix[16*k +: 16];
        column = int'(slot[14:5]);
        if (!slot[15]) continue;
        result.clusters++;
        if (column > 959) continue;
        taken = 1'b0;
        for (int j = 0; j < pixels; j++) if (columns[j] == column) taken = 1'b1;
        if (taken) begin
          result.collisions++;
          continue;
        end
        columns[pixels]   = column;
        positions[pixels] = 2 * column + int'(slot[4]);
        rows[pixels]      = int'(slot[3:0]);
        pixels++;
      end
    end

    // strip clusters in slot order
    if (record.str_valid) begin
      for (int k = 0; k < 8; k++) begin
        logic [15:0] slot;
        logic [7:0]  chip_reg;
        logic [7:0]  seg_reg;
        int          strip;
        int          centre;
        int          window;
        int          best;
        int          best_bend;
        slot = record.str[16*k +: 16];
        if (!slot[15]) continue;
        result.clusters++;
        strip = int'(slot[10:0]);
        if (strip > 1919) continue;
        result.strips++;
        chip_reg = regs[strip / 240];
        if (!chip_reg[7] || slot[14:13] > regs[13][1:0]) continue;
        result.lookups++;
        centre    = strip + int'($signed(chip_reg[3:0]));
        window    = int'(chip_reg[6:4]);
        seg_reg   = regs[8 + int'(slot[12:11])];
        best      = -1;
        best_bend = 0;
        for (int j = 0; j < pixels; j++) begin
          int bend;
          bend = positions[j] - centre;
          if (magnitude(bend) > window) continue;
          if (rows[j] < int'(seg_reg[3:0]) || rows[j] > int'(seg_reg[7:4])) continue;
          if (best < 0 || magnitude(bend) < magnitude(best_bend) ||
              (magnitude(bend) == magnitude(best_bend) && bend < best_bend)) begin
            best      = j;
            best_bend = bend;
          end
        end
        if (best >= 0) begin
          result.stub[result.stubs] = {3'(place), 11'(strip), 4'(best_bend), 4'(rows[best]), slot[12:11]};
          result.stubs++;
        end
      end
    end
    return result;
  endfunction

  // frame built from a set of accepted crossings
  logic [23:0] frame_stubs[$];
  int          frame_lookups;
  int          frame_collisions;
  int          frame_lost;

  function automatic void gather_frame(int base, regs_t regs, logic [7:0] accepted);
    frame_stubs      = {};
    frame_lookups    = 0;
    frame_collisions = 0;
    frame_lost       = 0;
    for (int p = 0; p < 8; p++) begin
      result_t result;
      result = match_crossing(base + p, regs, p);
      if (accepted[p]) begin
        for (int s = 0; s < int'(result.stubs); s++) frame_stubs.push_back(result.stub[s]);
        frame_lookups    += int'(result.lookups);
        frame_collisions += int'(result.collisions);
      end else begin
        frame_lost += int'(result.clusters);
      end
    end
  endfunction

  function automatic logic [47:0] stub_word(int word, int count);
    logic [23:0] second;
    second = (2 * word + 1 < count) ? frame_stubs[2 * word + 1] : EMPTY_STUB;
    return {frame_stubs[2 * word], second};
  endfunction

  function automatic logic [47:0] make_header(int frame, int count, int truncated, int discarded,
                                              logic [3:0] tag, logic restart);
    return {3'b111, 11'h7FF, 8'(frame), 8'(count), 8'(saturate(truncated, 255)), 4'(discarded),
            tag, 1'b0, restart};
  endfunction

  // ---------------------------------------------------------------------------
  // Tallies of what the ports showed
  // ---------------------------------------------------------------------------

  typedef struct {
    int frames;
    int stubs;
    int truncated_low;
    int truncated_high;
    int discarded_low;
    int discarded_high;
    int collisions_low;
    int collisions_high;
    int lookups_low;
    int lookups_high;
  } tally_t;

  tally_t tally;
  tally_t snapshot;
  real    snapshot_time = 0.0;
  int     dropped_low   = 0;
  int     dropped_high  = 0;

  function automatic void clear_tally();
    tally = '{default: 0};
  endfunction

  // ---------------------------------------------------------------------------
  // Stub port scoreboard
  // ---------------------------------------------------------------------------

  logic        in_frame         = 1'b0;
  logic        frame_known      = 1'b0;
  logic [47:0] frame_header     = '0;
  real         frame_time       = 0.0;
  int          frame_base       = 0;
  int          frame_left       = 0;
  int          frame_header_index = 0;
  logic [47:0] frame_words[$];
  int          frame_candidates[$];
  int          frame_sets[$];
  int          set_candidate[$];
  int          prev_frame       = -1;
  int          prev_base        = 0;
  int          stream_epoch     = 0;
  logic        need_restart     = 1'b0;
  logic        bx_cut_pending   = 1'b0;
  int          bx_fall_edges    = 99;
  int          bx_rise_edges    = 99;
  int          covered_index    = -1;
  int          latency_limit    = 40;
  logic        discards_allowed = 1'b0;
  real         no_accept_before = 0.0;
  int          frames_checked   = 0;
  int          frames_cut       = 0;
  int          stubs_checked    = 0;
  real         truncating_time  = -1.0;
  real         clear_time       = -1.0;

  function automatic void add_uncovered();
    regs_t regs;
    regs = reset_regs();
    for (int i = covered_index + 1; i < crossings.size(); i++) begin
      result_t result;
      if (crossings[i].number < 0) continue;
      result = match_crossing(i, regs, 0);
      tally.lookups_high    += int'(result.strips);
      tally.truncated_high  += int'(result.strips);
      tally.collisions_high += int'(result.collisions);
      tally.discarded_high  += 1;
    end
    covered_index = crossings.size() - 1;
  endfunction

  function automatic void open_frame(logic [47:0] header);
    int         frame;
    int         count;
    int         discarded;
    logic [3:0] tag;
    logic       restart;
    int         last;

    frame     = int'(header[33:26]);
    count     = int'(header[25:18]);
    discarded = int'(header[9:6]);
    tag       = header[5:2];
    restart   = header[0];

    tally.frames++;
    in_frame      = 1'b1;
    frame_known   = 1'b0;
    frame_header  = header;
    frame_time    = $realtime;
    frame_words   = {};
    frame_sets    = {};
    set_candidate = {};
    frame_left    = (count + 1) / 2;

    // header format and restart rule
    if (header[47:45] != 3'b111 || header[1])
      fail($sformatf("header %012h has a bad marker or reserved bit", header));
    if (restart && !need_restart)
      fail($sformatf("header %012h has restart set but no reset came first", header));
    if (!restart && need_restart && !(bx_cut_pending && bx_fall_edges <= 3))
      fail($sformatf("first header after a reset %012h has restart clear", header));
    if (restart) begin
      need_restart   = 1'b0;
      bx_cut_pending = 1'b0;
      stream_epoch   = bx_epoch;
      prev_frame     = -1;
    end
    if (discarded > 7)
      fail($sformatf("header %012h reports %0d discarded crossings", header, discarded));

    // crossings of the frame
    frame_candidates   = {};
    frame_header_index = crossings.size() - 1;
    if (!restart && prev_frame >= 0) begin
      // A stall of 2048 crossings or more lets a frame number recur while its
      // older frame waits, so every instance after the previous frame is kept
      // and close_frame takes the first one that the words match.
      for (int i = prev_base + 8; i + 7 < crossings.size(); i++) begin
        if (crossings[i].epoch != stream_epoch || crossings[i].number != frame * 8) continue;
        if (crossings[i + 7].epoch == stream_epoch && crossings[i + 7].number == frame * 8 + 7)
          frame_candidates.push_back(i);
      end
    end else begin
      last = find_crossing(stream_epoch, frame * 8 + 7);
      if (last >= 7 && crossings[last - 7].number == frame * 8 && crossings[last - 7].epoch == stream_epoch)
        frame_candidates.push_back(last - 7);
    end

    if (frame_candidates.size() == 0) begin
      if (!restart && prev_frame >= 0 && find_crossing(stream_epoch, frame * 8 + 7) >= 0)
        fail($sformatf("frame %0d follows frame %0d out of order", frame, prev_frame));
      else
        fail($sformatf("header %012h names frame %0d, whose crossings were never sampled", header, frame));
    end else begin
      frame_base  = frame_candidates[0];
      frame_known = 1'b1;

      if (!restart && discarded > 0 && !discards_allowed)
        fail($sformatf("frame %0d reports %0d discarded crossings without back-pressure", frame, discarded));

      // a restart frame starts with crossings sampled after the reopening
      if (restart && crossings[frame_base + discarded].time_ns < no_accept_before)
        fail($sformatf("restart frame %0d accepted crossing %0d sampled at %0.1f ns, while the block was closed",
                       frame, frame * 8 + discarded, crossings[frame_base + discarded].time_ns));

      // parameter sets in force while the frame could start
      foreach (frame_candidates[k]) begin
        for (int j = params.size() - 1; j >= 0; j--) begin
          real ends_at;
          ends_at = (j + 1 < params.size()) ? params[j + 1].from_ns : $realtime + 1.0;
          if (ends_at <= crossings[frame_candidates[k]].time_ns) break;
          if (params[j].from_ns <= $realtime && params[j].tag == tag) begin
            frame_sets.push_back(j);
            set_candidate.push_back(k);
          end
        end
      end
      if (frame_sets.size() == 0)
        fail($sformatf("frame %0d carries tag %0d, which no parameter set in force had", frame, tag));
    end

    if (frame_left == 0) close_frame(1'b0);
  endfunction

  function automatic void close_frame(logic cut);
    int          frame;
    int          header_count;
    int          header_truncated;
    int          discarded;
    logic        restart;
    int          matched;
    int          low_lookups;
    int          high_lookups;
    int          low_collisions;
    int          high_collisions;
    int          low_truncated;
    int          high_truncated;
    int          low_lost;
    int          high_lost;
    string       detail;
    int          chosen;
    int          skipped;

    in_frame = 1'b0;
    if (!frame_known) return;

    frame            = int'(frame_header[33:26]);
    header_count     = int'(frame_header[25:18]);
    header_truncated = int'(frame_header[17:10]);
    discarded        = int'(frame_header[9:6]);
    restart          = frame_header[0];
    matched          = 0;
    low_lookups      = 1 << 30;
    high_lookups     = 0;
    low_collisions   = 1 << 30;
    high_collisions  = 0;
    low_truncated    = 1 << 30;
    high_truncated   = 0;
    low_lost         = 1 << 30;
    high_lost        = 0;
    detail           = "";
    chosen           = -1;

    // every candidate, parameter set and acceptance pattern that the header allows
    for (int k = 0; k < frame_candidates.size() && chosen < 0; k++) begin
      foreach (frame_sets[c]) begin
        regs_t regs;
        int    cap;
        if (set_candidate[c] != k) continue;
        regs = params[frame_sets[c]].regs;
        cap  = int'(regs[12]);
        for (int m = 255; m >= 0; m--) begin
          logic [7:0]  accepted;
          int          total;
          int          count;
          int          truncated;
          logic        good;
          logic [47:0] expected_header;
          accepted = 8'(m);
          if ($countones(accepted) != 8 - discarded) continue;
          if (restart && accepted != (8'hFF << discarded)) continue;
          gather_frame(frame_candidates[k], regs, accepted);
          total     = frame_stubs.size();
          count     = saturate(total, cap);
          truncated = total - count;
          expected_header = make_header(frame, count, truncated, discarded, params[frame_sets[c]].tag, restart);
          good = (expected_header == frame_header);
          if (!good && detail == "")
            detail = $sformatf("header got %012h, expected %012h", frame_header, expected_header);
          for (int w = 0; good && w < frame_words.size(); w++) begin
            if (frame_words[w] !== stub_word(w, count)) begin
              good = 1'b0;
              if (detail == "")
                detail = $sformatf("word %0d of %0d got %012h, expected %012h", w + 1, (count + 1) / 2,
                                   frame_words[w], stub_word(w, count));
            end
          end
          if (!good) continue;
          matched++;
          if (frame_lookups < low_lookups) low_lookups = frame_lookups;
          if (frame_lookups > high_lookups) high_lookups = frame_lookups;
          if (frame_collisions < low_collisions) low_collisions = frame_collisions;
          if (frame_collisions > high_collisions) high_collisions = frame_collisions;
          if (truncated < low_truncated) low_truncated = truncated;
          if (truncated > high_truncated) high_truncated = truncated;
          if (frame_lost + truncated < low_lost) low_lost = frame_lost + truncated;
          if (frame_lost + truncated > high_lost) high_lost = frame_lost + truncated;
        end
      end
      if (matched > 0) chosen = k;
    end
    frame_base = frame_candidates[(chosen < 0) ? 0 : chosen];

    if (frame_header_index - frame_base - 7 > latency_limit)
      fail($sformatf("frame %0d sent %0d crossings after its last crossing", frame,
                     frame_header_index - frame_base - 7));

    // order and skipped frames, from the distance to the previous frame
    if (!restart && prev_frame >= 0) begin
      skipped = (frame_base - prev_base) / 8 - 1;
      if (skipped >= 255)
        $display("frame %0d (%0d discarded) after frame %0d and %0d skipped frames", frame, discarded, prev_frame,
                 skipped);
      if (skipped > 0) begin
        if (!discards_allowed)
          fail($sformatf("frames %0d to %0d missing between %0d and %0d", (prev_frame + 1) & 255,
                         (frame - 1) & 255, prev_frame, frame));
        tally.discarded_low  += 8 * skipped;
        tally.discarded_high += 8 * skipped;
        for (int i = prev_base + 8; i < frame_base; i++) begin
          result_t result;
          result = match_crossing(i, reset_regs(), 0);
          dropped_low  += int'(result.clusters);
          dropped_high += int'(result.clusters);
        end
      end
    end

    if (matched == 0) begin
      if (detail == "") detail = "no acceptance pattern fits the discarded field";
      fail($sformatf("frame %0d (crossings %0d to %0d, header at %0.1f ns%s): %s", frame, frame * 8,
                     frame * 8 + 7, frame_time, cut ? ", cut by reset" : "", detail));
    end else begin
      frames_checked++;
      if (cut) frames_cut++;
      stubs_checked        += header_count;
      tally.lookups_low    += low_lookups;
      tally.lookups_high   += high_lookups;
      tally.collisions_low += low_collisions;
      tally.collisions_high += high_collisions;
      tally.truncated_low  += low_truncated;
      tally.truncated_high += high_truncated;
      tally.discarded_low  += discarded;
      tally.discarded_high += discarded;
      dropped_low          += low_lost;
      dropped_high         += high_lost;
    end
    if (frame_base + 7 > covered_index) covered_index = frame_base + 7;
    prev_frame = frame;
    prev_base  = frame_base;
  endfunction

  // word-by-word comparison against a fixed list
  logic [47:0] golden[$];
  int          golden_index   = 0;
  logic        golden_armed   = 1'b0;
  logic        golden_started = 1'b0;
  int          golden_frame   = 0;
  int          golden_tag     = -1;

  function automatic void golden_word(logic [47:0] word);
    logic [47:0] expected;
    if (!golden_armed || golden_index >= golden.size()) return;
    if (!golden_started) begin
      if (word[44:34] != 11'h7FF || int'(word[33:26]) != golden_frame) return;
      golden_started = 1'b1;
      if (golden_tag >= 0 && int'(word[5:2]) != golden_tag)
        fail($sformatf("first case frame has tag %0d, expected %0d", word[5:2], golden_tag));
      if (word[0]) fail("first case frame has restart set");
    end
    expected = golden[golden_index];
    if (expected[44:34] == 11'h7FF) expected[33:26] = expected[33:26] + 8'(golden_frame);
    if (word !== expected)
      fail($sformatf("listed word %0d got %012h, expected %012h", golden_index, word, expected));
    golden_index++;
  endfunction

  function automatic void stub_transfer(logic [47:0] word);
    logic is_header;
    is_header = (word[44:34] == 11'h7FF);
    golden_word(word);
    if (is_header && word[17:10] != 0) truncating_time = $realtime;

    // a bunch reset cuts the frame once the core has seen it
    if (bx_cut_pending && is_header && word[0]) begin
      if (in_frame) close_frame(1'b1);
      bx_cut_pending = 1'b0;
    end

    if (!in_frame) begin
      if (!is_header) begin
        fail($sformatf("stub word %012h outside a frame", word));
        return;
      end
      open_frame(word);
      return;
    end
    if (is_header) begin
      fail($sformatf("header %012h inside frame %0d, %0d words early", word, frame_header[33:26], frame_left));
      close_frame(1'b1);
      open_frame(word);
      return;
    end
    frame_words.push_back(word);
    if (word[47:24] != EMPTY_STUB) tally.stubs++;
    if (word[23:0] != EMPTY_STUB) tally.stubs++;
    frame_left--;
    if (frame_left == 0) close_frame(1'b0);
  endfunction

  // ---------------------------------------------------------------------------
  // Configuration link model
  // ---------------------------------------------------------------------------

  logic       cfg_expect_data  = 1'b0;
  logic [5:0] cfg_write_addr   = '0;
  logic       read_outstanding = 1'b0;
  int         answer_count     = 0;
  logic [7:0] read_command     = '0;
  logic [7:0] answer_bytes[$];
  int         cfg_in_count     = 0;

  function automatic void apply_write(logic [5:0] address, logic [7:0] value);
    if (address <= REG_WIDTH) begin
      written_regs[address] = (address == REG_WIDTH) ? {6'b0, value[1:0]} : value;
      written_tag++;
      push_params($realtime + clk_period);
    end else if (address == REG_CLEAR) begin
      clear_tally();
      clear_time = $realtime;
    end
  endfunction

  function automatic void cfg_in_byte(logic [7:0] value);
    cfg_in_count++;
    if (cfg_expect_data) begin
      cfg_expect_data = 1'b0;
      apply_write(cfg_write_addr, value);
      return;
    end
    case (value[7:6])
      2'b01: begin
        cfg_expect_data = 1'b1;
        cfg_write_addr  = value[5:0];
      end
      2'b10: begin
        read_outstanding = 1'b1;
        read_command     = value;
        answer_count     = 0;
        snapshot         = tally;
        snapshot_time    = $realtime;
      end
      default: ;
    endcase
  endfunction

  function automatic void cfg_out_byte(logic [7:0] value);
    if (!read_outstanding) begin
      fail($sformatf("read-back byte %02h without a read", value));
      return;
    end
    answer_bytes.push_back(value);
    answer_count++;
    if (answer_count == 2) read_outstanding = 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-side monitor
  // ---------------------------------------------------------------------------

  logic        stub_held        = 1'b0;
  logic [47:0] stub_held_data   = '0;
  logic        out_held         = 1'b0;
  logic [7:0]  out_held_data    = '0;
  logic        reset_seen       = 1'b0;
  int          core_release_edges = 99;
  int          cfg_ready_edge   = 0;
  logic        core_bypass      = 1'b0;

  // From a random start an internal reset may already be low, and flops then
  // clear only at the first clock edge. Outputs are judged from the third edge.
  always @(posedge clk) begin : core_monitor
    if (checks_on && start_edges >= 2) core_edge();
    else if (checks_on) start_edges++;
  end

  function automatic void core_edge();
    logic last_answer;

    // control outputs never unknown
    if ($isunknown({cfg_in_ready, cfg_out_valid, stub_valid}))
      fail($sformatf("unknown control output: cfg_in_ready %b cfg_out_valid %b stub_valid %b",
                     cfg_in_ready, cfg_out_valid, stub_valid));

    // core reset
    if (!rst_n) begin
      if (cfg_in_ready) fail("cfg_in_ready high while rst_n is low");
      if (stub_valid) fail("stub_valid high while rst_n is low");
      if (cfg_out_valid) fail("cfg_out_valid high while rst_n is low");
    end else if (core_release_edges < 6) begin
      core_release_edges++;
      if (cfg_in_ready && cfg_ready_edge == 0) cfg_ready_edge = core_release_edges;
      if (core_bypass) begin
        if (core_release_edges == 2 && cfg_ready_edge != 2)
          fail($sformatf("cfg_in_ready first high at edge %0d after rst_n release in test mode, expected 2",
                         cfg_ready_edge));
      end else begin
        if (cfg_in_ready && core_release_edges <= 2)
          fail($sformatf("cfg_in_ready high at edge %0d after rst_n release", core_release_edges));
        if (core_release_edges == 5 && cfg_ready_edge == 0)
          fail("cfg_in_ready still low at edge 5 after rst_n release");
      end
    end

    // bunch reset as seen by the core
    if (!bx_rst_n) begin
      bx_fall_edges++;
      if (bx_fall_edges >= 4 && stub_valid)
        fail($sformatf("stub_valid high at edge %0d after bx_rst_n fell", bx_fall_edges));
      if (bx_fall_edges >= 4 && bx_cut_pending) begin
        if (in_frame) close_frame(1'b1);
        bx_cut_pending = 1'b0;
      end
    end else if (bx_rise_edges < 3) begin
      bx_rise_edges++;
      if (stub_valid) fail("stub_valid high right after bx_rst_n release");
    end

    // idle data is zero
    if (stub_valid === 1'b0 && stub_data !== '0)
      fail($sformatf("stub_data %012h while stub_valid is low", stub_data));
    if (cfg_out_valid === 1'b0 && cfg_out_data !== '0)
      fail($sformatf("cfg_out_data %02h while cfg_out_valid is low", cfg_out_data));
    if (stub_valid === 1'b1 && $isunknown(stub_data)) fail("stub_data unknown while valid");
    if (cfg_out_valid === 1'b1 && $isunknown(cfg_out_data)) fail("cfg_out_data unknown while valid");

    // held words stay until taken
    if (stub_held && !reset_seen && rst_n && bx_rst_n && bx_rise_edges >= 3 &&
        (!stub_valid || stub_data !== stub_held_data))
      fail($sformatf("held stub word %012h changed to %012h (valid %b) before transfer", stub_held_data,
                     stub_data, stub_valid));
    if (out_held && !reset_seen && rst_n && (!cfg_out_valid || cfg_out_data !== out_held_data))
      fail($sformatf("held read-back byte %02h changed to %02h (valid %b)", out_held_data, cfg_out_data,
                     cfg_out_valid));
    stub_held      = stub_valid && !stub_ready && rst_n;
    stub_held_data = stub_data;
    out_held       = cfg_out_valid && !cfg_out_ready && rst_n;
    out_held_data  = cfg_out_data;
    reset_seen     = 1'b0;

    // reads never overlap
    last_answer = cfg_out_valid && cfg_out_ready && answer_count == 1;
    if (rst_n && read_outstanding && cfg_in_ready && !last_answer)
      fail($sformatf("cfg_in_ready high while read %02h is answered", read_command));

    // transfers
    if (rst_n) begin
      if (cfg_out_valid && cfg_out_ready) cfg_out_byte(cfg_out_data);
      if (cfg_in_valid && cfg_in_ready) cfg_in_byte(cfg_in_data);
      if (stub_valid && stub_ready) stub_transfer(stub_data);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Stub and read-back readiness
  // ---------------------------------------------------------------------------

  int   ready_percent     = 100;
  int   out_ready_percent = 100;
  logic ready_quiet       = 1'b0;
  logic hold_truncating   = 1'b0;

  always @(negedge clk) begin : ready_driver
    if (ready_quiet) stub_ready = 1'b0;
    else if (hold_truncating && stub_valid && stub_data[44:34] == 11'h7FF && stub_data[17:10] != 0)
      stub_ready = 1'b0;
    else stub_ready = (ready_percent >= 100) || (random_range(0, 99) < ready_percent);
    cfg_out_ready = (out_ready_percent >= 100) || (random_range(0, 99) < out_ready_percent);
  end

  // ---------------------------------------------------------------------------
  // Cluster stimulus
  // ---------------------------------------------------------------------------

  typedef struct {
    logic         pix_valid;
    logic         str_valid;
    logic [127:0] pix;
    logic [127:0] str;
    logic         align;
  } stimulus_t;

  stimulus_t stimulus[$];
  stimulus_t build;
  logic      idle_noise     = 1'b0;
  int        aligned_number = -1;
  int        aligned_index  = -1;

  always @(negedge bx_clk) begin : cluster_driver
    logic take;
    take = stimulus.size() > 0;
    if (take && stimulus[0].align && (last_number < 0 || (last_number + 1) % 8 != 0)) take = 1'b0;
    if (take) begin
      stimulus_t next;
      next = stimulus.pop_front();
      if (next.align) begin
        aligned_number = (last_number + 1) % 2048;
        aligned_index  = crossings.size();
      end
      pix_valid = next.pix_valid;
      str_valid = next.str_valid;
      pix_data  = next.pix;
      str_data  = next.str;
    end else begin
      pix_valid = 1'b0;
      str_valid = 1'b0;
      pix_data  = idle_noise ? {4{random_word()}} : '0;
      str_data  = idle_noise ? {4{random_word()}} : '0;
    end
  end

  function automatic void new_crossing();
    build.pix_valid = 1'b1;
    build.str_valid = 1'b1;
    build.pix       = '0;
    build.str       = '0;
    build.align     = 1'b0;
  endfunction

  function automatic void put_strip(int slot, int strip, int segment, int width);
    build.str[16*slot +: 16] = {1'b1, 2'(width), 2'(segment), 11'(strip)};
  endfunction

  function automatic void put_pixel(int slot, int column, int half, int row);
    build.pix[16*slot +: 16] = {1'b1, 10'(column), 1'(half), 4'(row)};
  endfunction

  function automatic void push_crossing();
    stimulus.push_back(build);
  endfunction

  function automatic void push_empty(int count);
    new_crossing();
    build.pix_valid = 1'b0;
    build.str_valid = 1'b0;
    for (int i = 0; i < count; i++) push_crossing();
  endfunction

  function automatic logic [7:0][2:0] random_order();
    logic [7:0][2:0] order;
    for (int i = 0; i < 8; i++) order[i] = 3'(i);
    for (int i = 7; i > 0; i--) begin
      int         j;
      logic [2:0] held;
      j        = random_range(0, i);
      held     = order[i];
      order[i] = order[j];
      order[j] = held;
    end
    return order;
  endfunction

  // random crossing with partnered strips, using the written parameter set
  function automatic void random_crossing(int strips, int pixels, int partnered, int kind);
    logic [7:0][2:0] strip_slots;
    logic [7:0][2:0] pixel_slots;
    int   used[$];
    int   pixel_count;
    logic edge_bias;

    new_crossing();
    strip_slots = random_order();
    pixel_slots = random_order();
    pixel_count = 0;
    edge_bias   = (kind == EDGE);

    for (int s = 0; s < strips; s++) begin
      int strip;
      int segment;
      int width;
      segment = random_range(0, 3);
      width   = random_range(0, int'(written_regs[13][1:0]));
      strip   = random_range(0, 1919);
      if (edge_bias) begin
        case (random_range(0, 5))
          0: strip = random_range(0, 8);
          1: strip = random_range(1911, 1919);
          2: strip = 240 * random_range(1, 7) + random_range(-3, 2);
          3: strip = (random_range(0, 1) == 0) ? random_range(1920, 2047) : strip;
          default: ;
        endcase
        if (random_range(0, 9) == 0) width = 3;
      end

      // partner pixel inside the window
      if (s < partnered && pixel_count < pixels && strip <= 1919) begin
        logic [7:0] chip_reg;
        logic [7:0] seg_reg;
        for (int attempt = 0; attempt < 12; attempt++) begin
          int centre;
          int bend;
          int place;
          int column;
          int row;
          int window;
          logic clash;
          chip_reg = written_regs[strip / 240];
          seg_reg  = written_regs[8 + segment];
          window   = int'(chip_reg[6:4]);
          centre   = strip + int'($signed(chip_reg[3:0]));
          bend     = random_range(-window, window);
          if (edge_bias && random_range(0, 2) == 0)
            bend = (random_range(0, 1) == 0 ? 1 : -1) * (window + random_range(0, 1));
          place  = centre + bend;
          column = place / 2;
          if (place < 0 || column > 959) continue;
          clash = 1'b0;
          foreach (used[u]) if (used[u] == column) clash = 1'b1;
          if (clash && kind != COLLIDE) continue;
          if (seg_reg[3:0] <= seg_reg[7:4]) row = random_range(int'(seg_reg[3:0]), int'(seg_reg[7:4]));
          else row = random_range(0, 15);
          if (edge_bias && random_range(0, 3) == 0) row = int'(seg_reg[3:0]) + random_range(-1, 0);
          put_pixel(pixel_slots[pixel_count], column, place % 2, row & 15);
          used.push_back(column);
          pixel_count++;
          break;
        end
      end
      put_strip(strip_slots[s], strip, segment, width);
    end

    // unpartnered pixels
    for (int attempt = 0; pixel_count < pixels && attempt < 40; attempt++) begin
      int   column;
      logic clash;
      column = random_range(0, 959);
      if (kind == COLLIDE && used.size() > 0 && random_range(0, 1) == 0)
        column = used[random_range(0, used.size() - 1)];
      if (edge_bias && random_range(0, 3) == 0)
        column = (random_range(0, 2) == 0) ? random_range(960, 1023) : (random_range(0, 1) ? 0 : 959);
      clash = 1'b0;
      foreach (used[u]) if (used[u] == column) clash = 1'b1;
      if (clash && kind != COLLIDE) continue;
      put_pixel(pixel_slots[pixel_count], column, random_range(0, 1), random_range(0, 15));
      used.push_back(column);
      pixel_count++;
    end

    if (edge_bias && random_range(0, 9) == 0) build.pix_valid = 1'b0;
    if (edge_bias && random_range(0, 19) == 0) build.str_valid = 1'b0;
  endfunction

  // Strip and pixel slot 0 pair at bend 0, so that every crossing leaves a
  // stub, with further pixels in columns 500 to 530
  function automatic void marked_crossing();
    int strip;
    int used[$];
    new_crossing();
    strip = random_range(0, 1919);
    put_strip(0, strip, random_range(0, 3), random_range(0, 3));
    put_pixel(0, strip / 2, strip % 2, random_range(0, 15));
    used.push_back(strip / 2);
    for (int k = 1; k < 8; k++) begin
      int   column;
      logic clash;
      if (random_range(0, 1) == 0) continue;
      column = random_range(500, 530);
      clash  = 1'b0;
      foreach (used[u]) if (used[u] == column) clash = 1'b1;
      if (clash) continue;
      put_pixel(k, column, random_range(0, 1), random_range(0, 15));
      used.push_back(column);
    end
  endfunction

  function automatic void traffic_crossing(int kind);
    case (kind)
      EMPTY:    push_empty(1);
      MODERATE: begin random_crossing(4, 4, 3, kind); push_crossing(); end
      WORKLOAD: begin random_crossing(WORKLOAD_STRIPS, 6, 5, kind); push_crossing(); end
      BURST:    begin random_crossing(8, 8, 6, kind); push_crossing(); end
      DENSE:    begin random_crossing(8, 8, 8, kind); push_crossing(); end
      EDGE:     begin random_crossing(random_range(0, 8), random_range(0, 8), random_range(0, 8), kind);
                      push_crossing(); push_empty(2); end
      COLLIDE:  begin random_crossing(random_range(2, 6), random_range(3, 8), 3, kind); push_crossing(); end
      PAIRED:   begin random_crossing(6, 6, 6, kind); push_crossing(); end
      MARKED:   begin marked_crossing(); push_crossing(); end
      default:  push_empty(1);
    endcase
  endfunction

  logic feeding = 1'b0;

  // keep a short queue so that partners follow the written parameter set
  int fed_count = 0;

  task automatic feed(int count, int kind);
    for (int i = 0; i < count; i++) begin
      while (stimulus.size() >= 4) @(negedge bx_clk);
      traffic_crossing(kind);
      fed_count++;
    end
  endtask

  task automatic feed_until_stopped(int kind);
    feeding = 1'b1;
    while (feeding) begin
      while (stimulus.size() >= 4 && feeding) @(negedge bx_clk);
      if (feeding) traffic_crossing(kind);
    end
  endtask

  task automatic drain();
    while (stimulus.size() > 0) @(negedge bx_clk);
    @(negedge bx_clk);
  endtask

  task automatic settle(int frames);
    drain();
    repeat (8 * frames) @(negedge bx_clk);
  endtask

  task automatic wait_frame_place(int place);
    do @(negedge bx_clk); while (last_number < 0 || last_number % 8 != place);
  endtask

  // ---------------------------------------------------------------------------
  // Configuration access
  // ---------------------------------------------------------------------------

  task automatic cfg_send(logic [7:0] value);
    int previous;
    int waited;
    at_clk_fall();
    previous       = cfg_in_count;
    cfg_in_data  = value;
    cfg_in_valid = 1'b1;
    waited       = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (cfg_in_count == previous && waited < 4000);
    if (cfg_in_count == previous) fail($sformatf("configuration byte %02h never accepted", value));
    cfg_in_valid = 1'b0;
    cfg_in_data  = idle_noise ? 8'(random_word()) : '0;
  endtask

  task automatic cfg_write(logic [5:0] address, logic [7:0] value);
    cfg_send({2'b01, address});
    cfg_send(value);
  endtask

  task automatic cfg_read(logic [5:0] address, output logic [7:0] value);
    logic [7:0] command;
    int         waited;
    command = {2'b10, address};
    answer_bytes.delete();
    cfg_send(command);
    waited = 0;
    while (answer_bytes.size() < 2 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    value = '0;
    if (answer_bytes.size() < 2) begin
      fail($sformatf("read of register %02h not answered", address));
      return;
    end
    if (answer_bytes[0] !== command)
      fail($sformatf("read of register %02h answered with command byte %02h", address, answer_bytes[0]));
    value = answer_bytes[1];
    answer_bytes.delete();
  endtask

  task automatic expect_register(logic [5:0] address, logic [7:0] expected, string what);
    logic [7:0] value;
    cfg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h %s reads %02h, expected %02h", address, what, value, expected));
  endtask

  task automatic check_params(string what);
    for (int a = 0; a <= 13; a++) expect_register(6'(a), written_regs[a], what);
    expect_register(REG_TAG, {4'b0, written_tag}, what);
  endtask

  task automatic configure(regs_t regs);
    for (int a = 0; a <= 13; a++) if (regs[a] != written_regs[a]) cfg_write(6'(a), regs[a]);
  endtask

  function automatic regs_t random_config(logic extreme);
    regs_t regs;
    for (int c = 0; c < 8; c++) begin
      int offset;
      int window;
      offset  = extreme ? random_range(-8, 7) : random_range(-4, 4);
      window  = extreme ? random_range(0, 7) : random_range(4, 7);
      regs[c] = {1'b1, 3'(window), 4'(offset)};
      if (extreme && random_range(0, 7) == 0) regs[c][7] = 1'b0;
    end
    for (int s = 0; s < 4; s++) begin
      int first;
      int last;
      first       = extreme ? random_range(0, 15) : random_range(0, 3);
      last        = extreme ? random_range(0, 15) : random_range(12, 15);
      regs[8 + s] = {4'(last), 4'(first)};
    end
    regs[12] = 8'h40;
    regs[13] = extreme ? 8'(random_range(0, 3)) : 8'h03;
    return regs;
  endfunction

  // counter read, with the stub port held still around the low byte
  task automatic read_counter(logic [5:0] address, output int value, output tally_t seen);
    logic [7:0] low;
    logic [7:0] high;
    ready_quiet = 1'b1;
    repeat (3) @(negedge clk);
    cfg_read(address, low);
    seen        = snapshot;
    ready_quiet = 1'b0;
    cfg_read(address + 6'd1, high);
    value = {high, low};
  endtask

  task automatic check_range(string name, int value, int low, int high);
    if (value < saturate(low, 65535) || value > saturate(high, 65535))
      fail($sformatf("%s reads %0d, expected %0d to %0d from the ports", name, value, low, high));
  endtask

  task automatic check_counters();
    int     value;
    tally_t seen;
    read_counter(REG_FRAMES, value, seen);
    check_range("FRAMES", value, seen.frames, seen.frames);
    read_counter(REG_STUBS, value, seen);
    check_range("STUBS", value, seen.stubs, seen.stubs);
    read_counter(REG_TRUNCATED, value, seen);
    check_range("TRUNCATED", value, seen.truncated_low, seen.truncated_high);
    read_counter(REG_DISCARDED, value, seen);
    check_range("DISCARDED", value, seen.discarded_low, seen.discarded_high);
    read_counter(REG_COLLISIONS, value, seen);
    check_range("COLLISIONS", value, seen.collisions_low, seen.collisions_high);
    read_counter(REG_LOOKUPS, value, seen);
    check_range("LOOKUPS", value, seen.lookups_low, seen.lookups_high);
  endtask

  // STATUS, then TRUNCATED, with the stub port held still so that no
  // truncation is counted between the reads
  real status_time = 0.0;

  task automatic read_status(output logic [7:0] status, output int truncated);
    logic       quiet;
    logic [7:0] low;
    logic [7:0] high;
    quiet       = ready_quiet;
    ready_quiet = 1'b1;
    repeat (3) @(negedge clk);
    cfg_read(REG_STATUS, status);
    status_time = snapshot_time;
    cfg_read(REG_TRUNCATED, low);
    cfg_read(REG_TRUNCATED + 6'd1, high);
    ready_quiet = quiet;
    truncated   = {high, low};
    if (status[7:2] != 0) fail($sformatf("STATUS reads %02h, bits 7:2 not 0", status));
    if (status[1] !== (truncated != 0))
      fail($sformatf("STATUS reads %02h with TRUNCATED at %0d", status, truncated));
  endtask

  task automatic expect_truncation(logic expected, string what);
    logic [7:0] status;
    int         truncated;
    read_status(status, truncated);
    if (status[1] !== expected)
      fail($sformatf("STATUS bit 1 %s reads %b, expected %b (TRUNCATED %0d)", what, status[1], expected,
                     truncated));
  endtask

  task automatic read_truncated(output int value);
    logic [7:0] low;
    logic [7:0] high;
    cfg_read(REG_TRUNCATED, low);
    cfg_read(REG_TRUNCATED + 6'd1, high);
    value = {high, low};
  endtask

  // While frames flow, TRUNCATED only grows between clears, so STATUS bit 1
  // must agree with a counter read before it and one after it
  task automatic status_in_traffic();
    logic [7:0] status;
    int         earlier;
    int         later;
    read_truncated(earlier);
    cfg_read(REG_STATUS, status);
    read_truncated(later);
    if (status[7:2] != 0) fail($sformatf("STATUS reads %02h during traffic, bits 7:2 not 0", status));
    if (earlier != 0 && !status[1])
      fail($sformatf("STATUS bit 1 reads 0 during traffic after TRUNCATED read %0d", earlier));
    if (status[1] && later == 0) fail("STATUS bit 1 reads 1 during traffic, TRUNCATED 0 after it");
    if (later < earlier) fail($sformatf("TRUNCATED fell from %0d to %0d without a clear", earlier, later));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  real core_release_time = 0.0;
  real bx_release_time   = 0.0;
  real open_time         = 0.0;

  function automatic void core_reset_begin();
    checks_on  = 1'b1;
    reset_seen = 1'b1;
    if (in_frame) close_frame(1'b1);
    need_restart     = 1'b1;
    cfg_expect_data  = 1'b0;
    read_outstanding = 1'b0;
    answer_count     = 0;
    answer_bytes.delete();
    written_regs     = reset_regs();
    written_tag      = '0;
    push_params($realtime);
    clear_tally();
    covered_index    = crossings.size() - 1;
  endfunction

  function automatic void core_reset_end();
    core_release_time  = $realtime;
    core_release_edges = 0;
    cfg_ready_edge     = 0;
    core_bypass        = test_mode;
    if ($realtime + CLEAR_CYCLES * clk_period > no_accept_before)
      no_accept_before = $realtime + CLEAR_CYCLES * clk_period;
  endfunction

  function automatic void bunch_reset_begin();
    reset_seen     = 1'b1;
    bx_epoch++;
    bx_fall_edges  = 0;
    bx_cut_pending = 1'b1;
    need_restart   = 1'b1;
    add_uncovered();
  endfunction

  function automatic void bunch_reset_end();
    bx_release_time = $realtime;
    bx_rise_edges   = 0;
    first_edge      = test_mode ? 1 : 3;
    if ($realtime + CLEAR_CYCLES * clk_period > no_accept_before)
      no_accept_before = $realtime + CLEAR_CYCLES * clk_period;
  endfunction

  // both pulses start relative to one instant, moved until every edge rule holds
  task automatic apply_resets(real core_delay, real core_length, real bunch_delay, real bunch_length);
    real start;
    start = $realtime;
    while ((core_length > 0.0 && (clk_edge_distance(start + core_delay) < 0.4 ||
                                  clk_edge_distance(start + core_delay + core_length) < 0.4)) ||
           (bunch_length > 0.0 && (bx_edge_distance(start + bunch_delay + bunch_length) < 3.0 ||
                                   bx_edge_distance(start + bunch_delay) < 0.2 ||
                                   clk_edge_distance(start + bunch_delay + bunch_length) < 0.4)))
      start += 0.25;
    #(start - $realtime);
    fork
      if (core_length > 0.0) begin
        #(core_delay);
        rst_n = 1'b0;
        core_reset_begin();
        #(core_length);
        rst_n = 1'b1;
        core_reset_end();
      end
      if (bunch_length > 0.0) begin
        #(bunch_delay);
        bx_rst_n = 1'b0;
        bunch_reset_begin();
        #(bunch_length);
        bx_rst_n = 1'b1;
        bunch_reset_end();
      end
    join
  endtask

  // assertion at this very instant, release moved off the edges
  task automatic reset_now(logic core);
    real length;
    length = RESET_LENGTH;
    if (core) begin
      rst_n = 1'b0;
      core_reset_begin();
      while (clk_edge_distance($realtime + length) < 0.4) length += 0.25;
      #(length);
      rst_n = 1'b1;
      core_reset_end();
    end else begin
      bx_rst_n = 1'b0;
      bunch_reset_begin();
      while (bx_edge_distance($realtime + length) < 3.0 || clk_edge_distance($realtime + length) < 0.4)
        length += 0.25;
      #(length);
      bx_rst_n = 1'b1;
      bunch_reset_end();
    end
  endtask

  task automatic wait_open();
    logic [7:0] status;
    int         polls;
    real        earliest;
    earliest = ((core_release_time > bx_release_time) ? core_release_time : bx_release_time) +
               CLEAR_CYCLES * clk_period;
    polls = 0;
    do begin
      cfg_read(REG_STATUS, status);
      if (status[0] && snapshot_time < earliest)
        fail($sformatf("STATUS open at %0.1f ns, before the bank clear could end at %0.1f ns", snapshot_time,
                       earliest));
      if (status[7:2] != 0) fail($sformatf("STATUS reads %02h", status));
      if (!status[0]) repeat (16) @(negedge clk);
      polls++;
    end while (!status[0] && polls < 100);
    if (!status[0]) fail("block did not open after the reset");
    open_time = $realtime;
  endtask

  // power-up resets come before the first edge of either clock
  task automatic start_up();
    #0.5;
    rst_n    = 1'b0;
    bx_rst_n = 1'b0;
    core_reset_begin();
    bunch_reset_begin();
    #100.0;
    while (clk_edge_distance($realtime) < 0.4) #0.25;
    rst_n = 1'b1;
    core_reset_end();
    while (bx_edge_distance($realtime) < 3.0 || clk_edge_distance($realtime) < 0.4) #0.25;
    bx_rst_n = 1'b1;
    bunch_reset_end();
    wait_open();
  endtask

  // first-cycle read, the command waiting at the port through the reset
  task automatic read_through_reset(logic core, logic [5:0] address, logic [7:0] expected, string what);
    if (core) wait (!rst_n);
    else wait (!bx_rst_n);
    expect_register(address, expected, what);
  endtask

  // Raise test_mode only once the block has closed, because it opens every
  // clock gate and would overwrite words still held in the FIFOs and framer.
  // It falls after the synchronizer has released as well, to avoid a glitch.
  // The core closes through its synchronizer, so the wait is in core cycles.
  task automatic test_mode_through_reset(logic core);
    if (core) wait (!rst_n);
    else wait (!bx_rst_n);
    #(4.0 * clk_period);
    test_mode = 1'b1;
    if (core) begin
      wait (rst_n);
      repeat (4) @(negedge clk);
    end else begin
      wait (bx_rst_n);
      repeat (4) @(negedge bx_clk);
    end
    test_mode = 1'b0;
  endtask

  // counters with a range are made exact while no crossing with clusters is in flight
  task automatic rebase_counters();
    int     value;
    tally_t seen;
    for (int i = covered_index + 1; i < crossings.size(); i++)
      if (crossings[i].pix_valid || crossings[i].str_valid)
        fail($sformatf("counters rebased with crossing %0d still in flight", crossings[i].number));
    read_counter(REG_TRUNCATED, value, seen);
    check_range("TRUNCATED", value, seen.truncated_low, seen.truncated_high);
    tally.truncated_low  += value - seen.truncated_low;
    tally.truncated_high += value - seen.truncated_high;
    read_counter(REG_DISCARDED, value, seen);
    check_range("DISCARDED", value, seen.discarded_low, seen.discarded_high);
    tally.discarded_low  += value - seen.discarded_low;
    tally.discarded_high += value - seen.discarded_high;
    read_counter(REG_COLLISIONS, value, seen);
    check_range("COLLISIONS", value, seen.collisions_low, seen.collisions_high);
    tally.collisions_low  += value - seen.collisions_low;
    tally.collisions_high += value - seen.collisions_high;
    read_counter(REG_LOOKUPS, value, seen);
    check_range("LOOKUPS", value, seen.lookups_low, seen.lookups_high);
    tally.lookups_low  += value - seen.lookups_low;
    tally.lookups_high += value - seen.lookups_high;
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------

  function automatic logic [23:0] stub_of(int place, int strip, int bend, int row, int segment);
    return {3'(place), 11'(strip), 4'(bend), 4'(row), 2'(segment)};
  endfunction

  task automatic run_smoke();
    start_up();
    check_params("after reset");
    expect_register(6'h1C, 8'h00, "unlisted");
    expect_register(6'h3F, 8'h00, "unlisted");
    settle(1);

    // crossing 0: one stub, bend -3
    new_crossing();
    build.align = 1'b1;
    put_strip(0, 100, 0, 0);
    put_pixel(0, 48, 1, 5);
    push_crossing();

    // crossing 1: two stubs in strip slot order
    new_crossing();
    put_strip(2, 500, 1, 1);
    put_strip(5, 1919, 3, 3);
    put_pixel(3, 250, 0, 15);
    put_pixel(7, 959, 1, 0);
    push_crossing();

    // crossing 2: bend +8, no stub
    new_crossing();
    put_strip(0, 10, 0, 0);
    put_pixel(0, 9, 0, 2);
    push_crossing();
    push_empty(13);

    golden = {};
    golden.push_back(make_header(0, 3, 0, 0, 4'd0, 1'b0));
    golden.push_back({stub_of(0, 100, -3, 5, 0), stub_of(1, 500, 0, 15, 1)});
    golden.push_back({stub_of(1, 1919, 0, 0, 3), EMPTY_STUB});
    golden.push_back(make_header(1, 0, 0, 0, 4'd0, 1'b0));
    golden_tag   = 0;
    golden_armed = 1'b0;
    wait (aligned_index >= 0);
    golden_frame = aligned_number / 8;
    golden_armed = 1'b1;
    settle(4);
    check_counters();
  endtask

  task automatic run_workload();
    int         first_lookups;
    int         last_lookups;
    real        first_time;
    real        last_time;
    int         first_edge_index;
    int         last_edge_index;
    tally_t     seen;
    real        rate;
    real        bunch_period;
    real        arrival;
    real        required;
    const int   total = 2100;

    start_up();
    configure(random_config(1'b0));
    settle(1);
    fork
      feed(total, WORKLOAD);
      begin
        wait_crossings_fed(150);
        read_counter(REG_LOOKUPS, first_lookups, seen);
        first_time       = snapshot_time;
        first_edge_index = crossings.size() - 1;
        check_holding(REG_LOOKUPS, 400);
        wait_crossings_fed(total - 20);
        read_counter(REG_LOOKUPS, last_lookups, seen);
        last_time       = snapshot_time;
        last_edge_index = crossings.size() - 1;
      end
    join
    settle(6);
    check_counters();
    rate = real'(last_lookups - first_lookups) * clk_period / (last_time - first_time);

    // the bunch period is measured from the edges of bx_clk between the two
    // reads, the core period is +period_ns
    bunch_period = (crossings[last_edge_index].time_ns - crossings[first_edge_index].time_ns) /
                   real'(last_edge_index - first_edge_index);
    arrival      = real'(WORKLOAD_STRIPS) * clk_period / bunch_period;
    required     = RATE_SHARE * arrival;
    $display("FIGURE lookups_per_cycle %0.3f", rate);
    $display("FIGURE dropped %0d", dropped_high);
    $display("FIGURE steady_start_ns %0.0f", first_time);
    $display("FIGURE steady_end_ns %0.0f", last_time);
    $display("arrival %0.4f lookups per cycle (%0d strip clusters per %0.3f ns crossing, clk %0.3f ns), required %0.4f",
             arrival, WORKLOAD_STRIPS, bunch_period, clk_period, required);
    if (rate < required)
      fail($sformatf("sustained rate %0.3f lookups per cycle is below %0.4f, %0.1f%% of the arrival rate %0.4f",
                     rate, required, 100.0 * RATE_SHARE, arrival));
    if (dropped_high != 0) fail($sformatf("%0d clusters or stubs dropped in the workload", dropped_high));
  endtask

  // the high byte read long after the low byte, with another counter read
  // in between, still belongs to it
  task automatic check_holding(logic [5:0] address, int crossings_apart);
    logic [7:0] low;
    logic [7:0] high;
    logic [7:0] later_low;
    logic [7:0] later_high;
    int         first;
    int         held;
    int         later;
    cfg_read(address, low);
    cfg_read(address + 6'd1, high);
    first = {high, low};
    cfg_read(address, low);
    cfg_read(REG_FRAMES, later_low);
    cfg_read(REG_FRAMES + 6'd1, later_high);
    repeat (crossings_apart) @(negedge bx_clk);
    cfg_read(address + 6'd1, high);
    held = {high, low};
    cfg_read(address, later_low);
    cfg_read(address + 6'd1, later_high);
    later = {later_high, later_low};
    if (later - first < 1024)
      fail($sformatf("counter %02h moved only from %0d to %0d, too little to test the holding register", address,
                     first, later));
    else if (held < first || held > first + 512)
      fail($sformatf("counter %02h read %0d from a held high byte, expected %0d to %0d (now %0d)", address, held,
                     first, first + 512, later));
  endtask

  task automatic wait_crossings_fed(int count);
    while (fed_count < count) @(negedge bx_clk);
  endtask

  regs_t edge_config_a = {8'h02, 8'h40, 8'hFF, 8'h39, 8'h93, 8'hF0,
                          8'hF7, 8'h70, 8'hF3, 8'hB0, 8'hF8, 8'hF9, 8'hF7, 8'hF0};
  regs_t edge_config_b = {8'h03, 8'h40, 8'hF0, 8'hF0, 8'hF0, 8'hF0,
                          8'hF8, 8'hF0, 8'hF0, 8'hF0, 8'hF0, 8'hF1, 8'h87, 8'hF9};

  task automatic run_edges();
    start_up();
    idle_noise = 1'b1;
    configure(edge_config_a);
    settle(1);

    // window edges, half-column flag clear and set, offsets 0, +7, -7, -8
    new_crossing();
    put_strip(0, 100, 0, 0); put_pixel(0, 46, 1, 1);
    put_strip(1, 140, 0, 0); put_pixel(1, 66, 0, 2);
    put_strip(2, 180, 0, 0); put_pixel(2, 93, 1, 3);
    put_strip(3, 220, 0, 0); put_pixel(3, 114, 0, 4);
    push_crossing();
    new_crossing();
    put_strip(0, 101, 0, 1); put_pixel(4, 47, 0, 5);
    put_strip(1, 141, 0, 1); put_pixel(5, 66, 1, 6);
    put_strip(2, 181, 0, 2); put_pixel(6, 94, 0, 7);
    put_strip(3, 221, 0, 2); put_pixel(7, 114, 1, 8);
    push_crossing();
    new_crossing();
    put_strip(7, 300, 0, 0); put_pixel(0, 150, 0, 9);
    put_strip(6, 340, 0, 0); put_pixel(1, 169, 1, 10);
    put_strip(5, 380, 0, 0); put_pixel(2, 197, 0, 11);
    put_strip(4, 420, 0, 0); put_pixel(3, 217, 1, 12);
    put_strip(0, 600, 0, 0); put_pixel(4, 293, 0, 13);
    put_strip(1, 640, 0, 0); put_pixel(5, 312, 1, 14);
    put_strip(2, 680, 0, 0); put_pixel(6, 340, 0, 15);
    put_strip(3, 700, 0, 0); put_pixel(7, 350, 1, 0);
    push_crossing();
    new_crossing();
    put_strip(0, 800, 0, 0); put_pixel(0, 392, 1, 1);
    put_strip(1, 860, 0, 0); put_pixel(1, 422, 0, 2);
    put_strip(2, 900, 0, 0); put_pixel(2, 449, 1, 3);
    put_strip(3, 940, 0, 0); put_pixel(3, 470, 0, 4);
    put_strip(4, 1000, 0, 0); put_pixel(4, 498, 1, 5);
    put_strip(5, 1040, 0, 0); put_pixel(5, 518, 0, 6);
    put_strip(6, 1080, 0, 0); put_pixel(6, 541, 1, 7);
    put_strip(7, 1120, 0, 0); put_pixel(7, 562, 0, 8);
    push_crossing();

    // chip boundaries, one pixel shared by two strips
    new_crossing();
    put_strip(3, 239, 0, 0); put_strip(1, 240, 0, 0); put_pixel(0, 122, 0, 3);
    put_strip(0, 479, 0, 0); put_strip(2, 480, 0, 0); put_pixel(1, 240, 0, 4);
    put_strip(4, 959, 0, 0); put_strip(5, 960, 0, 0); put_pixel(2, 477, 1, 5); put_pixel(3, 479, 0, 6);
    push_crossing();

    // sensor edges and positions beyond 1919
    new_crossing();
    put_strip(0, 0, 0, 0); put_strip(1, 5, 0, 0); put_pixel(0, 0, 1, 7);
    put_strip(2, 1919, 0, 0); put_strip(3, 1912, 0, 0); put_pixel(1, 959, 1, 8); put_pixel(2, 960, 0, 9);
    push_crossing();
    new_crossing();
    put_strip(0, 1919, 0, 0); put_pixel(0, 959, 0, 10);
    put_strip(1, 1920, 0, 0); put_strip(2, 2047, 0, 0); put_pixel(1, 1023, 1, 11);
    push_crossing();

    // ties in |bend| and nearest candidate
    new_crossing();
    put_strip(0, 1300, 0, 0); put_pixel(0, 650, 0, 2); put_pixel(1, 653, 0, 9);
    put_strip(1, 1350, 0, 0); put_pixel(2, 675, 1, 4); put_pixel(3, 677, 1, 8); put_pixel(4, 676, 1, 7);
    put_strip(2, 1400, 0, 0); put_pixel(5, 699, 0, 1); put_pixel(6, 700, 1, 3); put_pixel(7, 702, 1, 12);
    push_crossing();

    // row ranges
    new_crossing();
    put_strip(0, 20, 1, 0); put_pixel(0, 10, 0, 2);
    put_strip(1, 60, 1, 0); put_pixel(1, 30, 1, 3);
    put_strip(2, 100, 1, 0); put_pixel(2, 49, 1, 9);
    put_strip(3, 140, 1, 0); put_pixel(3, 70, 0, 10);
    put_strip(4, 200, 2, 0); put_pixel(4, 100, 0, 5);
    put_strip(5, 40, 3, 0); put_pixel(5, 20, 1, 15);
    put_strip(6, 80, 3, 0); put_pixel(6, 40, 0, 14);
    put_strip(7, 160, 1, 0); put_pixel(7, 80, 0, 12);
    push_crossing();
    new_crossing();
    put_strip(0, 160, 1, 0); put_pixel(0, 80, 0, 12); put_pixel(1, 82, 1, 4);
    put_strip(1, 1500, 0, 0); put_pixel(2, 750, 0, 5);
    put_strip(2, 1000, 0, 3); put_pixel(3, 500, 0, 6);
    put_strip(3, 1040, 0, 2); put_pixel(4, 520, 0, 7);
    put_strip(4, 700, 0, 0); put_strip(6, 700, 3, 1); put_pixel(5, 346, 1, 15);
    push_crossing();

    // valid bits low on one bus
    new_crossing();
    put_strip(0, 100, 0, 0); put_pixel(0, 50, 0, 1);
    build.pix_valid = 1'b0;
    push_crossing();
    new_crossing();
    put_strip(0, 100, 0, 0); put_pixel(0, 50, 0, 1);
    build.str_valid = 1'b0;
    push_crossing();
    push_empty(8);
    settle(2);

    // second set: offsets -7 and -8 at the sensor edges, window 0
    configure(edge_config_b);
    settle(1);
    new_crossing();
    put_strip(0, 0, 0, 0); put_pixel(0, 0, 0, 1);
    put_strip(1, 100, 0, 0); put_pixel(1, 46, 0, 2);
    put_strip(2, 1919, 0, 0); put_pixel(2, 959, 0, 3);
    put_strip(3, 1900, 0, 0); put_pixel(3, 942, 1, 4);
    put_strip(4, 300, 0, 0); put_pixel(4, 153, 1, 5);
    put_strip(5, 350, 0, 0); put_pixel(5, 178, 0, 6);
    put_strip(6, 7, 0, 0); put_strip(7, 1, 0, 0);
    push_crossing();
    push_empty(8);
    settle(2);

    // random traffic biased to the edges, under changing sets
    for (int round = 0; round < 6; round++) begin
      configure(random_config(1'b1));
      feed(48, EDGE);
    end
    settle(4);
    check_counters();
  endtask

  task automatic run_config();
    logic [7:0] value;
    start_up();
    idle_noise        = 1'b1;
    out_ready_percent = 60;
    settle(1);
    fork
      feed(360, MODERATE);
      begin
        for (int frame = 0; frame < 42; frame++) begin
          int chip;
          wait_frame_place(2);
          chip = random_range(0, 7);
          cfg_write(6'(chip), {1'b1, 3'(random_range(3, 7)), 4'(random_range(-8, 7))});
          cfg_write(6'(random_range(0, 7)), {1'b1, 3'(random_range(0, 7)), 4'(random_range(-8, 7))});
          if (random_range(0, 1) == 0) cfg_send(random_range(0, 1) ? 8'h00 : 8'hC7);
          cfg_write(REG_CAP, 8'((random_range(0, 3) == 0) ? random_range(0, 255) : random_range(0, 14)));
          if (random_range(0, 3) == 0) cfg_write(6'(8 + random_range(0, 3)), 8'(random_word()));
          if (random_range(0, 5) == 0) cfg_write(REG_WIDTH, 8'(random_word()));
          if (random_range(0, 2) == 0) begin
            int address;
            address = random_range(0, 13);
            expect_register(6'(address), written_regs[address], "during traffic");
          end
        end
      end
    join
    settle(4);
    check_params("after traffic");

    // writes outside the parameter set change nothing
    cfg_write(REG_TAG, 8'h5A);
    cfg_write(REG_STATUS, 8'hFF);
    cfg_write(6'h25, 8'h12);
    cfg_write(6'h1C, 8'h34);
    expect_register(6'h25, 8'h00, "unlisted");
    expect_register(6'h1C, 8'h00, "unlisted");
    check_params("after writes outside the set");
    check_counters();

    // counters and holding registers cleared with the stub port held still
    cfg_read(REG_LOOKUPS, value);
    ready_quiet = 1'b1;
    repeat (3) @(negedge clk);
    cfg_write(REG_CLEAR, 8'h00);
    repeat (2) @(negedge clk);
    ready_quiet = 1'b0;
    expect_register(REG_LOOKUPS + 6'd1, 8'h00, "high byte held before CLEAR");
    push_empty(2);
    settle(2);
    check_counters();
  endtask

  task automatic run_reset_core();
    start_up();
    configure(random_config(1'b0));
    settle(1);
    fork
      feed(560, MODERATE);
      begin
        // cut a frame in flight, read and send clusters in the first cycle after
        repeat (60) @(negedge bx_clk);
        wait (in_frame && frame_left >= 6);
        #1.3;
        fork
          reset_now(1'b1);
          read_through_reset(1'b1, REG_TAG, 8'h00, "TAG after rst_n");
        join
        if (cfg_ready_edge != 3 && cfg_ready_edge != 4)
          fail($sformatf("first configuration byte after rst_n taken at edge %0d", cfg_ready_edge));
        expect_register(REG_STATUS, 8'h00, "STATUS after rst_n");
        check_params("after rst_n");
        check_counters();
        wait_open();

        // second pulse released in test mode
        repeat (80) @(negedge bx_clk);
        configure(random_config(1'b0));
        repeat (20) @(negedge bx_clk);
        fork
          apply_resets(0.0, RESET_LENGTH, 0.0, 0.0);
          read_through_reset(1'b1, REG_CHIP0, 8'hF0, "CHIP0 after rst_n");
          test_mode_through_reset(1'b1);
        join
        if (cfg_ready_edge != 2)
          fail($sformatf("first configuration byte after rst_n in test mode taken at edge %0d", cfg_ready_edge));
        check_params("after second rst_n");
        wait_open();

        // third pulse with bx_clk stopped, so the bunch side cannot report its flush
        repeat (60) @(negedge bx_clk);
        // STATUS still 0 after 400 core cycles, well past the 256 of the bank clear
        bx_hold = 1'b1;
        #(2.0 * BX_PERIOD);
        reset_now(1'b1);
        #(400.0 * clk_period);
        expect_register(REG_STATUS, 8'h00, "STATUS with bx_clk stopped");
        bx_hold = 1'b0;
        wait_open();
      end
    join
    settle(4);
    check_counters();
  endtask

  task automatic run_reset_bunch();
    logic [7:0] tag_before;
    start_up();
    configure(random_config(1'b0));
    settle(1);
    cfg_read(REG_TAG, tag_before);
    fork
      feed(460, MODERATE);
      begin
        repeat (60) @(negedge bx_clk);
        wait (in_frame && frame_left >= 8);
        #1.3;
        fork
          reset_now(1'b0);
          begin
            read_through_reset(1'b0, REG_TAG, tag_before, "TAG during bx_rst_n");
            wait (bx_rst_n);
            expect_register(REG_CHIP0, written_regs[0], "CHIP0 after bx_rst_n");
          end
        join
        expect_register(REG_STATUS, 8'h00, "STATUS after bx_rst_n");
        check_params("after bx_rst_n");
        wait_open();
        repeat (100) @(negedge bx_clk);

        // second pulse at another phase
        repeat (random_range(0, 7)) @(negedge clk);
        apply_resets(0.0, 0.0, 0.0, RESET_LENGTH);
        check_params("after second bx_rst_n");
        wait_open();
      end
    join
    settle(4);
    check_counters();

    // third pulse released in test mode, between idle frames with exact counters
    rebase_counters();
    repeat (random_range(0, 7)) @(negedge clk);
    fork
      apply_resets(0.0, 0.0, 0.0, RESET_LENGTH);
      test_mode_through_reset(1'b0);
    join
    check_params("after bx_rst_n in test mode");
    wait_open();
    feed(64, MODERATE);
    settle(4);
    check_counters();
  endtask

  task automatic run_reset_both();
    real core_delay[4]   = '{0.0, 0.0, 30.0, 0.0};
    real core_length[4]  = '{50.0, 50.0, 50.0, 80.0};
    real bunch_delay[4]  = '{0.0, 20.0, 0.0, 10.0};
    start_up();
    fork
      feed_until_stopped(MODERATE);
      begin
        for (int order = 0; order < 4; order++) begin
          configure(random_config(1'b0));
          repeat (48) @(negedge bx_clk);
          fork
            apply_resets(core_delay[order], core_length[order], bunch_delay[order], RESET_LENGTH);
            read_through_reset(1'b1, REG_TAG, 8'h00, "TAG after both resets");
          join
          expect_register(REG_STATUS, 8'h00, "STATUS after both resets");
          check_params("after both resets");
          check_counters();
          wait_open();
        end
        repeat (40) @(negedge bx_clk);
        feeding = 1'b0;
      end
    join
    settle(4);
    check_counters();
  endtask

  task automatic run_reset_sweep();
    start_up();
    fork
      feed_until_stopped(MODERATE);
      begin
        for (int step = 0; step < 12; step++) begin
          real offset;
          offset = 0.6 + 3.3 * step;
          repeat (24) @(negedge bx_clk);
          @(posedge bx_clk);
          #(offset);
          if (clk_edge_distance($realtime) < 0.05) #0.1;
          reset_now(step % 2 == 0);
          wait_open();
        end
        repeat (24) @(negedge bx_clk);
        feeding = 1'b0;
      end
    join
    settle(4);
    check_counters();
  endtask

  task automatic run_backpressure();
    int     value;
    tally_t seen;
    start_up();
    discards_allowed = 1'b1;
    latency_limit    = 4000;
    settle(1);
    feed(40, MODERATE);

    // long stall under bursts
    ready_percent = 0;
    feed(320, BURST);
    ready_percent = 100;
    feed(32, BURST);
    feed(40, MODERATE);
    settle(6);
    check_counters();

    // ragged readiness
    ready_percent = 40;
    feed(160, BURST);
    ready_percent = 100;
    settle(6);
    check_counters();

    // DISCARDED over a stall of more than 2048 crossings
    clear_counters();
    long_stall(0, 2300, 60);
    check_counters();
    read_counter(REG_DISCARDED, value, seen);
    $display("stall of 2300 crossings: DISCARDED %0d, headers and skipped frames %0d", value, seen.discarded_high);

    // At 7.5 ns the waiting frame ends 23 crossings after a stall that starts
    // at frame place 0, and the first crossing is accepted 4 crossings after
    // the stall ends, so these lengths land on each of its eight places.
    for (int length = 2060; length <= 2067; length++) begin
      long_stall(0, length, 40);
      check_counters();
    end
  endtask

  // stub port held low under marked traffic, which runs on after it rises
  task automatic long_stall(int place, int stall_crossings, int after_crossings);
    fork
      feed_until_stopped(MARKED);
      begin
        repeat (24) @(negedge bx_clk);
        wait_frame_place(place);
        ready_percent = 0;
        repeat (stall_crossings) @(negedge bx_clk);
        ready_percent = 100;
        repeat (after_crossings) @(negedge bx_clk);
        feeding = 1'b0;
      end
    join
    settle(6);
  endtask

  task automatic run_cap();
    int caps[12] = '{0, 1, 2, 5, 13, 63, 64, 100, 255, 0, 7, 31};
    start_up();
    settle(1);
    foreach (caps[i]) begin
      wait_frame_place(2);
      cfg_write(REG_CAP, 8'(caps[i]));
      drain();
      for (int x = 0; x < 8; x++) begin
        traffic_crossing(x < 6 ? DENSE : BURST);
        if (x == 0) stimulus[stimulus.size() - 1].align = 1'b1;
      end
      push_empty(16);
    end
    settle(4);
    check_counters();
    run_truncation_flag();
  endtask

  // one crossing that starts a frame, with a stub for each of the first strips
  function automatic void stub_crossing(int stubs);
    int strips[3]  = '{300, 700, 1100};
    int columns[3] = '{150, 350, 549};
    int halves[3]  = '{0, 1, 0};
    new_crossing();
    build.align = 1'b1;
    for (int k = 0; k < stubs; k++) begin
      put_strip(k, strips[k], k, 0);
      put_pixel(k, columns[k], halves[k], 4 + 2 * k);
    end
    push_crossing();
  endfunction

  // CLEAR with the stub port held still and no cluster in flight
  task automatic clear_counters();
    ready_quiet = 1'b1;
    repeat (3) @(negedge clk);
    cfg_write(REG_CLEAR, 8'h00);
    repeat (2) @(negedge clk);
    ready_quiet = 1'b0;
  endtask

  // A header with three truncated stubs waits at the stub port, leaves at a
  // known edge, and the CLEAR data byte is taken offset edges after it.
  task automatic clear_trial(int offset, output int truncated, output logic flag);
    logic [7:0] status;
    real        give_up;
    truncated = 0;
    flag      = 1'b0;
    drain();
    hold_truncating = 1'b1;
    stub_crossing(3);
    push_empty(12);
    give_up = $realtime + 600.0 * BX_PERIOD;
    do @(negedge clk);
    while (!(stub_valid && stub_data[44:34] == 11'h7FF && stub_data[17:10] != 0) && $realtime < give_up);
    if ($realtime >= give_up) begin
      fail("no truncated frame reached the stub port");
      hold_truncating = 1'b0;
      return;
    end
    cfg_send({2'b01, REG_CLEAR});
    clear_time = -1.0;

    // header at the third rising edge from here, data byte at offset from it
    fork
      begin
        repeat (2) @(negedge clk);
        @(posedge clk);
        hold_truncating = 1'b0;
      end
      begin
        repeat (3 + offset) @(negedge clk);
        cfg_in_data  = 8'h00;
        cfg_in_valid = 1'b1;
        @(negedge clk);
        cfg_in_valid = 1'b0;
      end
    join
    settle(1);
    if (clear_time < 0.0) fail($sformatf("CLEAR data byte at offset %0d not taken", offset));
    else if (clear_time - truncating_time > (offset + 0.5) * clk_period ||
             clear_time - truncating_time < (offset - 0.5) * clk_period)
      fail($sformatf("CLEAR taken %0.1f ns after the truncated header, expected %0d cycles", clear_time -
                     truncating_time, offset));
    read_status(status, truncated);
    flag = status[1];
  endtask

  // STATUS bit 1 after the cap frames: writes, CLEAR, resets, saturation
  task automatic run_truncation_flag();
    int     offsets[6] = '{-2, -1, 0, 1, 2, 3};
    int     counted[6];
    logic   flags[6];
    int     first_zero;
    int     value;
    tally_t seen;

    // set by the cap frames, writes to STATUS change nothing
    expect_truncation(1'b1, "after the cap frames");
    cfg_write(REG_STATUS, 8'h00);
    expect_truncation(1'b1, "after a write of 00 to STATUS");
    clear_counters();
    expect_truncation(1'b0, "after CLEAR");
    cfg_write(REG_STATUS, 8'hFF);
    expect_truncation(1'b0, "after a write of FF to STATUS");

    // set by the first truncated frame
    cfg_write(REG_CAP, 8'd1);
    settle(1);
    stub_crossing(1);
    push_empty(15);
    settle(1);
    expect_truncation(1'b0, "after a frame within the cap");
    stub_crossing(2);
    push_empty(15);
    settle(1);
    expect_truncation(1'b1, "after the first truncated frame");
    check_counters();

    // kept through bx_rst_n alone
    reset_now(1'b0);
    wait_open();
    expect_truncation(1'b1, "after bx_rst_n");
    check_counters();

    // CLEAR before, in and after the cycle that counts a truncation
    cfg_write(REG_CAP, 8'd0);
    settle(1);
    foreach (offsets[i]) clear_trial(offsets[i], counted[i], flags[i]);
    first_zero = -99;
    foreach (offsets[i]) begin
      if (counted[i] == 0 && first_zero == -99) first_zero = i;
      if (counted[i] != 0 && first_zero != -99)
        fail($sformatf("CLEAR %0d cycles after a truncated header left TRUNCATED at %0d, an earlier one left 0",
                       offsets[i], counted[i]));
    end
    if (first_zero == -99 || first_zero == 0) begin
      fail("CLEAR offsets did not span the cycle in which a truncation is counted");
    end else begin
      if (flags[first_zero] !== 1'b0 || flags[first_zero - 1] !== 1'b1)
        fail($sformatf("STATUS bit 1 reads %b and %b around the counting cycle", flags[first_zero - 1],
                       flags[first_zero]));
      $display("truncation counted %0d cycles after its header; CLEAR in that cycle left STATUS bit 1 at %b",
               offsets[first_zero], flags[first_zero]);
    end

    // set again after CLEAR
    stub_crossing(3);
    push_empty(15);
    settle(1);
    expect_truncation(1'b1, "set again after CLEAR");

    // reads while truncated frames flow, with CLEAR writes among them
    fork
      feed(160, PAIRED);
      begin
        for (int r = 0; r < 6; r++) begin
          repeat (20) @(negedge bx_clk);
          if (r % 2 == 0) cfg_write(REG_CLEAR, 8'h00);
          status_in_traffic();
        end
      end
    join
    settle(2);
    clear_counters();
    expect_truncation(1'b0, "after CLEAR at the end of traffic");

    // TRUNCATED stopped at 0xFFFF. Every dropped stub takes a lookup, so the
    // lanes' rate makes this about 11,000 crossings.
    value = 0;
    for (int round = 0; round < 48 && value < 65535; round++) begin
      feed(256, PAIRED);
      read_counter(REG_TRUNCATED, value, seen);
      check_range("TRUNCATED", value, seen.truncated_low, seen.truncated_high);
    end
    if (value < 65535) fail($sformatf("TRUNCATED reached only %0d", value));
    feed(16, PAIRED);
    settle(2);
    expect_truncation(1'b1, "with TRUNCATED stopped at 0xFFFF");
    check_counters();

    // cleared by rst_n alone
    reset_now(1'b1);
    wait_open();
    expect_truncation(1'b0, "after rst_n");
    settle(1);
    check_counters();
  endtask

  // column of a random group in the given bank, or outside it when avoid is set
  function automatic int bank_column(int bank, logic avoid);
    int group;
    group = 10 * random_range(0, 23) + bank;
    if (avoid) group = 10 * random_range(0, 23) + (bank + random_range(1, 9)) % 10;
    return 4 * group + random_range(0, 3);
  endfunction

  // Three crossings fill one bank, the third with eight groups so that the
  // words of the first two are cleared side by side. Strips over the same
  // places 8 and 16 crossings later, with no pixel there, find any word that
  // was left uncleared or cleared at the wrong address.
  task automatic crowded_bank(int bank, int older_slot, int newer_slot);
    int              columns[3][8];
    int              count[3];
    logic [7:0][2:0] order;

    drain();
    for (int c = 0; c < 3; c++) begin
      new_crossing();
      count[c] = 0;
      if (c < 2) begin
        columns[c][0] = bank_column(bank, 1'b0);
        put_pixel(c == 0 ? older_slot : newer_slot, columns[c][0], random_range(0, 1), random_range(0, 15));
        count[c] = 1;
        for (int k = 0; k < 8; k++) begin
          if (k == older_slot || k == newer_slot || random_range(0, 1) == 0) continue;
          columns[c][count[c]] = bank_column(bank, 1'b1);
          put_pixel(k, columns[c][count[c]], random_range(0, 1), random_range(0, 15));
          count[c]++;
        end
      end else begin
        order = random_order();
        for (int k = 0; k < 8; k++) begin
          columns[c][k] = 4 * (10 * (3 * k + random_range(0, 2)) + bank) + random_range(0, 3);
          put_pixel(order[k], columns[c][k], random_range(0, 1), random_range(0, 15));
        end
        count[c] = 8;
      end
      for (int s = 0; s < count[c]; s += 2)
        put_strip(s, 2 * columns[c][s] + random_range(0, 1), random_range(0, 3), 0);
      push_crossing();
    end
    push_empty(5);

    // strips alone over the old places, one generation and then two later
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < 3; c++) begin
        new_crossing();
        build.pix_valid = 1'b0;
        for (int s = 0; s < count[c]; s++) put_strip(s, 2 * columns[c][s] + s % 2, s % 4, 0);
        push_crossing();
      end
      push_empty(5);
    end
  endtask

  task automatic run_collision();
    start_up();
    settle(1);

    // lower slot kept
    new_crossing();
    put_pixel(1, 100, 0, 3); put_pixel(5, 100, 1, 7); put_strip(0, 200, 0, 0);
    put_pixel(0, 300, 1, 2); put_pixel(2, 300, 0, 9); put_pixel(6, 300, 1, 14); put_strip(1, 600, 0, 0);
    push_crossing();
    new_crossing();
    put_pixel(7, 500, 0, 0); put_pixel(0, 500, 1, 15); put_strip(3, 1000, 0, 0);
    put_pixel(3, 400, 0, 1); build.pix[16*4 +: 16] = {1'b0, 10'd400, 1'b1, 4'd6}; put_strip(4, 800, 0, 0);
    put_pixel(5, 1000, 0, 1); put_pixel(6, 1000, 1, 2);
    push_crossing();
    new_crossing();
    put_pixel(0, 250, 0, 3); put_pixel(1, 250, 1, 4); put_strip(0, 500, 0, 0);
    build.pix_valid = 1'b0;
    push_crossing();
    push_empty(8);
    settle(2);
    feed(240, COLLIDE);
    settle(2);

    // stale words of crowded banks
    begin
      int older[10] = '{0, 3, 1, 6, 2, 5, 4, 6, 1, 0};
      int newer[10] = '{7, 4, 7, 2, 6, 1, 5, 5, 3, 7};
      for (int k = 0; k < 10; k++) crowded_bank((3 * k + 2) % 10, older[k], newer[k]);
    end
    settle(4);
    check_counters();
  endtask

  logic [259:0] case_stim[0:4095];
  logic [15:0]  case_cfg[0:255];
  logic [47:0]  case_exp[0:8191];

  task automatic run_cases();
    int           file;
    int           writes;

    foreach (case_stim[i]) case_stim[i] = '1;
    foreach (case_cfg[i]) case_cfg[i] = '1;
    foreach (case_exp[i]) case_exp[i] = '1;
    file = $fopen({cases_dir, "/case_stim.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("%s/case_stim.hex not found", cases_dir));
      return;
    end
    $fclose(file);
    $readmemh({cases_dir, "/case_stim.hex"}, case_stim);
    $readmemh({cases_dir, "/case_cfg.hex"}, case_cfg);
    $readmemh({cases_dir, "/case_exp.hex"}, case_exp);

    start_up();
    settle(2);
    writes = 0;
    for (int i = 0; i < 256 && case_cfg[i] != 16'hFFFF; i++) begin
      cfg_write(case_cfg[i][13:8], case_cfg[i][7:0]);
      if (case_cfg[i][13:8] <= REG_WIDTH) writes++;
    end
    repeat (2) @(negedge bx_clk);

    golden = {};
    for (int i = 0; i < 8192 && case_exp[i] != 48'hFFFF_FFFF_FFFF; i++) golden.push_back(case_exp[i]);
    aligned_index = -1;
    for (int i = 0; i < 4096 && case_stim[i][259:258] == 2'b00; i++) begin
      build.pix_valid = case_stim[i][257];
      build.str_valid = case_stim[i][256];
      build.pix       = case_stim[i][255:128];
      build.str       = case_stim[i][127:0];
      build.align     = (i == 0);
      push_crossing();
    end
    if (stimulus.size() == 0 || golden.size() == 0) fail("case files hold no crossings or no words");
    golden_tag    = writes % 16;
    wait (aligned_index >= 0);
    golden_frame = aligned_number / 8;
    golden_armed = 1'b1;
    push_empty(16);
    settle(4);
    check_counters();
    $display("case words %0d of %0d compared", golden_index, golden.size());
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin : main
    real watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "workload") max_errors = 400;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", clk_period));

    // per-run defaults keep every run reproducible
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    for (int i = 0; i < test_name.len(); i++) random_state = (random_state ^ int'(test_name[i])) * 32'h01000193;
    if (random_state == 0) random_state = 1;
    bx_phase     = 1.0 + real'(random_range(0, 2300)) / 100.0;
    written_regs = reset_regs();
    push_params(0.0);
    clear_tally();
    start_clocks();

    watchdog_ns = (test_name == "workload") ? 90000.0 : (test_name == "cap") ? 400000.0 :
                  (test_name == "backpressure") ? 800000.0 : 70000.0;
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.0f ns", test_name, $realtime);
        $finish;
      end
    join_none

    $display("run %s seed %0d clk %0.3f ns bx phase %0.2f ns", test_name, seed, clk_period, bx_phase);
    case (test_name)
      "smoke":        run_smoke();
      "workload":     run_workload();
      "edges":        run_edges();
      "config":       run_config();
      "reset_core":   run_reset_core();
      "reset_bunch":  run_reset_bunch();
      "reset_both":   run_reset_both();
      "reset_sweep":  run_reset_sweep();
      "backpressure": run_backpressure();
      "cap":          run_cap();
      "collision":    run_collision();
      "cases":        run_cases();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    // end of run
    if (golden_armed && golden_index != golden.size())
      fail($sformatf("only %0d of %0d listed words seen", golden_index, golden.size()));
    if (frames_checked == 0) fail("no frame was checked");
    $display("frames %0d (%0d cut) and stubs %0d checked, dropped %0d", frames_checked, frames_cut, stubs_checked,
             dropped_high);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  end

endmodule
