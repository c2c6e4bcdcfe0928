// ===========================================================================
// framer.sv  Frame buffers, frame order, cap and stub port
// ===========================================================================

module framer
  import portofino_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                test_mode,

  input  logic [LANES-1:0]    result_valid,
  input  result_t [LANES-1:0] result,

  output logic [1:0]          fbuf_free,
  output logic [1:0][7:0]     row_free,
  input  logic                frame_open_valid,
  input  frame_open_t         frame_open,
  input  logic                frame_close_valid,
  input  frame_close_t        frame_close,

  output logic [47:0]         stub_data,
  output logic                stub_valid,
  input  logic                stub_ready,

  output logic                frames_inc,
  output logic [1:0]          stubs_inc,
  output logic [6:0]          trunc_inc
);

  localparam int BUFFERS = 2;
  localparam int PLACES  = 64;
  localparam int STUB_W  = 21;

  localparam logic [23:0] EMPTY_STUB = 24'hFFFFFF;

  typedef enum logic [1:0] {
    BUF_FREE,
    BUF_OPEN,
    BUF_CLOSED,
    BUF_SENDING
  } buffer_state_t;

  // ---------------------------------------------------------------------------
  // Place search helpers
  // ---------------------------------------------------------------------------

  function automatic logic at_least_two(input logic [7:0] bits);
    at_least_two = 1'b0;
    for (int i = 0; i < 8; i++) begin
      for (int j = i + 1; j < 8; j++) begin
        at_least_two |= bits[i] && bits[j];
      end
    end
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] onehot);
    encode64 = '0;
    for (int i = 0; i < 64; i++) begin
      encode64 |= 6'(i) & {6{onehot[i]}};
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Buffer control
  // ---------------------------------------------------------------------------

  buffer_state_t [BUFFERS-1:0] state;
  logic [BUFFERS-1:0][7:0]     frame_number;
  logic [BUFFERS-1:0][7:0]     cap;
  logic [BUFFERS-1:0][3:0]     tag;
  logic [BUFFERS-1:0]          restart;
  logic [BUFFERS-1:0][6:0]     lookups;
  logic [BUFFERS-1:0][3:0]     accepted;
  logic [BUFFERS-1:0][6:0]     results_seen;
  logic [BUFFERS-1:0][6:0]     stubs_seen;
  logic [BUFFERS-1:0]          complete;

  logic [BUFFERS-1:0]          take_header;
  logic [BUFFERS-1:0]          release_buffer;

  logic [BUFFERS-1:0][1:0]     result_count;
  logic [BUFFERS-1:0][1:0]     hit_count;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      result_count[b] = '0;
      hit_count[b]    = '0;
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result[l].fbuf == 1'(b)) begin
          result_count[b] += 2'd1;
          hit_count[b]    += 2'(result[l].hit);
        end
      end
    end
  end

  // The release at the end of a send leaves the state alone when the buffer
  // has been opened again for a later frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= {BUFFERS{BUF_FREE}};
      results_seen <= '0;
      stubs_seen   <= '0;
    end else if (flush) begin
      state        <= {BUFFERS{BUF_FREE}};
      results_seen <= '0;
      stubs_seen   <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (frame_open_valid && frame_open.fbuf == 1'(b)) begin
          state[b]        <= BUF_OPEN;
          results_seen[b] <= '0;
          stubs_seen[b]   <= '0;
        end else begin
          results_seen[b] <= results_seen[b] + 7'(result_count[b]);
          stubs_seen[b]   <= stubs_seen[b] + 7'(hit_count[b]);
          if (frame_close_valid && frame_close.fbuf == 1'(b)) begin
            state[b] <= BUF_CLOSED;
          end else if (take_header[b]) begin
            state[b] <= BUF_SENDING;
          end else if (release_buffer[b] && state[b] == BUF_SENDING) begin
            state[b] <= BUF_FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_number <= '0;
      cap          <= '0;
      tag          <= '0;
      restart      <= '0;
      lookups      <= '0;
      accepted     <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (frame_open_valid && frame_open.fbuf == 1'(b)) begin
          frame_number[b] <= frame_open.frame;
          cap[b]          <= frame_open.cap;
          tag[b]          <= frame_open.tag;
          restart[b]      <= frame_open.restart;
        end
        if (frame_close_valid && frame_close.fbuf == 1'(b)) begin
          lookups[b]  <= frame_close.lookups;
          accepted[b] <= frame_close.accepted;
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      complete[b] = state[b] == BUF_CLOSED && results_seen[b] == lookups[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Place writes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][STUB_W-1:0]               lane_stub;
  logic [BUFFERS-1:0][PLACES-1:0]             place_write;
  logic [BUFFERS-1:0][PLACES-1:0][STUB_W-1:0] place_next;
  logic [BUFFERS-1:0][PLACES-1:0][STUB_W-1:0] place_next_n;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_stub[l] = {result[l].position, result[l].bend, result[l].row, result[l].segment};
    end
  end

  // The select takes the lane stubs inverted and inverts the result, so its
  // AND-OR gates drive the place flops with no inverter on each stored bit.
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int p = 0; p < PLACES; p++) begin
        place_write[b][p]  = 1'b0;
        place_next_n[b][p] = '0;
        for (int l = 0; l < LANES; l++) begin
          logic select;
          select = result_valid[l]
                && result[l].hit
                && result[l].fbuf == 1'(b)
                && {result[l].xing_pos, result[l].strip_slot} == 6'(p);
          place_write[b][p] |= select;
          place_next_n[b][p] |= ~lane_stub[l] & {STUB_W{select}};
        end
        place_next[b][p] = ~place_next_n[b][p];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Place storage
  // ---------------------------------------------------------------------------

  // Each place is a clock-gated row that loads only when its stub arrives.
  // The valid bits stay on the free-running clock, because open and flush
  // clear them.
  logic [BUFFERS-1:0][PLACES-1:0][STUB_W-1:0] place_stub;
  logic [BUFFERS-1:0][PLACES-1:0]             place_valid;

  for (genvar b = 0; b < BUFFERS; b++) begin : g_buffer
    for (genvar p = 0; p < PLACES; p++) begin : g_place
      logic              row_clk;
      logic [STUB_W-1:0] row_stub;

      clock_gate u_gate (
        .clk       (clk),
        .enable    (place_write[b][p]),
        .test_mode (test_mode),
        .gclk      (row_clk)
      );

      always_ff @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_stub <= '0;
        end else begin
          row_stub <= place_next[b][p];
        end
      end

      assign place_stub[b][p] = row_stub;
    end
  end

  // ---------------------------------------------------------------------------
  // Next two places
  // ---------------------------------------------------------------------------

  // Every place is classed by the number of places still to send below it
  // (none, one, two or more). The classes come from parallel prefixes within
  // and across crossings, which keeps the search and the mask update in one
  // cycle.
  logic [PLACES-1:0]  send_mask;
  logic [7:0][7:0]    mask_group;
  logic [7:0]         group_any;
  logic [7:0]         group_many;
  logic [PLACES-1:0]  below_one;
  logic [PLACES-1:0]  below_two;
  logic [PLACES-1:0]  first_place;
  logic [PLACES-1:0]  second_place;
  logic [PLACES-1:0]  mask_rest;
  logic [5:0]         first_index;
  logic [5:0]         second_index;

  always_comb begin
    mask_group = send_mask;
    for (int g = 0; g < 8; g++) begin
      group_any[g]  = |mask_group[g];
      group_many[g] = at_least_two(mask_group[g]);
    end

    for (int g = 0; g < 8; g++) begin
      logic [7:0] earlier;
      logic       before_one;
      logic       before_two;

      earlier    = 8'((1 << g) - 1);
      before_one = |(group_any & earlier);
      before_two = |(group_many & earlier) || at_least_two(group_any & earlier);

      for (int i = 0; i < 8; i++) begin
        logic [7:0] lower;
        logic       within_one;
        logic       within_two;

        lower      = 8'((1 << i) - 1);
        within_one = |(mask_group[g] & lower);
        within_two = at_least_two(mask_group[g] & lower);

        below_one[8*g + i] = before_one || within_one;
        below_two[8*g + i] = before_two || within_two || (before_one && within_one);
      end
    end

    first_place  = send_mask & ~below_one;
    second_place = send_mask & below_one & ~below_two;
    mask_rest    = send_mask & below_two;
    first_index  = encode64(first_place);
    second_index = encode64(second_place);
  end

  // ---------------------------------------------------------------------------
  // Pick stage
  // ---------------------------------------------------------------------------

  // A pick is the header or the next stub pair of the frame being sent. It is
  // one stage ahead of the port register, so the search above and the
  // storage read never share a cycle.
  logic        send_buf;
  logic        sending;
  logic [6:0]  stubs_left;

  logic        pick_valid;
  logic        pick_header;
  logic        pick_buf;
  logic        pick_last;
  logic        pick_pair;
  logic [5:0]  pick_first;
  logic [5:0]  pick_second;
  logic [6:0]  pick_count;
  logic [6:0]  pick_trunc;

  logic        out_header;
  logic        out_last;
  logic        out_buf;
  logic [1:0]  out_stubs;
  logic [6:0]  out_trunc;

  logic        out_load;
  logic        pick_load;
  logic        skid_valid;
  logic        new_header;
  logic        new_pair;
  logic [6:0]  frame_stubs;
  logic [6:0]  frame_count;
  logic [6:0]  frame_trunc;
  logic        pair_two;
  logic        pair_last;

  always_comb begin
    out_load  = pick_valid && !skid_valid;
    pick_load = !pick_valid || out_load;

    frame_stubs = stubs_seen[send_buf];
    frame_count = cap[send_buf] < 8'(frame_stubs) ? cap[send_buf][6:0] : frame_stubs;
    frame_trunc = frame_stubs - frame_count;

    new_header = pick_load && !sending && complete[send_buf];
    new_pair   = pick_load && sending;
    pair_two   = stubs_left > 7'd1;
    pair_last  = stubs_left < 7'd3;

    take_header = '0;
    take_header[send_buf] = new_header;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_buf   <= 1'b0;
      sending    <= 1'b0;
      stubs_left <= '0;
      send_mask  <= '0;
    end else if (flush) begin
      send_buf   <= 1'b0;
      sending    <= 1'b0;
      stubs_left <= '0;
      send_mask  <= '0;
    end else if (new_header) begin
      stubs_left <= frame_count;
      send_mask  <= place_valid[send_buf];
      if (frame_count == '0) begin
        send_buf <= !send_buf;
      end else begin
        sending <= 1'b1;
      end
    end else if (new_pair) begin
      stubs_left <= stubs_left - (pair_two ? 7'd2 : 7'd1);
      send_mask  <= mask_rest;
      if (pair_last) begin
        send_buf <= !send_buf;
        sending  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (flush) begin
      pick_valid <= 1'b0;
    end else if (new_header || new_pair) begin
      pick_valid <= 1'b1;
    end else if (out_load) begin
      pick_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_header <= 1'b0;
      pick_buf    <= 1'b0;
      pick_last   <= 1'b0;
      pick_pair   <= 1'b0;
      pick_first  <= '0;
      pick_second <= '0;
      pick_count  <= '0;
      pick_trunc  <= '0;
    end else if (new_header || new_pair) begin
      pick_header <= new_header;
      pick_buf    <= send_buf;
      pick_last   <= new_header ? frame_count == '0 : pair_last;
      pick_pair   <= pair_two;
      pick_first  <= first_index;
      pick_second <= second_index;
      pick_count  <= frame_count;
      pick_trunc  <= frame_trunc;
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer reopening
  // ---------------------------------------------------------------------------

  // A buffer opens again while its frame is being sent, once the header word
  // has left the pick stage. The header reads the frame number, tag and
  // accepted count from the buffer, and the rest of the send needs only the
  // send mask and the places that the window keeps clear with row_free.
  logic [BUFFERS-1:0] header_held;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      header_held[b] = pick_valid && pick_header && pick_buf == 1'(b);
      fbuf_free[b]   = state[b] == BUF_FREE || (state[b] == BUF_SENDING && !header_held[b]);
    end
  end

  // ---------------------------------------------------------------------------
  // Rows still to be read
  // ---------------------------------------------------------------------------

  // A row is busy while the send mask or the pick stage still names one of
  // its places. The pick stage reads the storage at its port load, so its
  // places stay busy until then.
  logic [BUFFERS-1:0][7:0] row_busy;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      for (int r = 0; r < 8; r++) begin
        logic mask_row;
        logic pick_row;
        mask_row = sending && send_buf == 1'(b) && send_mask[8*r +: 8] != '0;
        pick_row = pick_valid && !pick_header && pick_buf == 1'(b)
                && (pick_first[5:3] == 3'(r) || (pick_pair && pick_second[5:3] == 3'(r)));
        row_busy[b][r] = mask_row || pick_row;
      end
    end
  end

  // The registered flags trail the rows by a cycle. A new send clears them in
  // its first cycle, so they never show a row free that is still busy.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_free <= '1;
    end else if (flush) begin
      row_free <= '1;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        row_free[b] <= ~row_busy[b] & ~{8{take_header[b]}};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Place valid bits
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      place_valid <= '0;
    end else if (flush) begin
      place_valid <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (frame_open_valid && frame_open.fbuf == 1'(b)) begin
          place_valid[b] <= '0;
        end else begin
          place_valid[b] <= place_valid[b] | place_write[b];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stub port
  // ---------------------------------------------------------------------------

  logic [STUB_W-1:0] first_stub;
  logic [STUB_W-1:0] second_stub;
  logic [47:0]       header_word;
  logic [47:0]       pair_word;
  logic              transfer;

  // The truncated count cannot exceed the 64 places, so the header's
  // saturation at 255 is never reached.
  always_comb begin
    first_stub  = place_stub[pick_buf][pick_first];
    second_stub = place_stub[pick_buf][pick_second];

    header_word = {3'b111,
                   11'h7FF,
                   frame_number[pick_buf],
                   {1'b0, pick_count},
                   {1'b0, pick_trunc},
                   4'd8 - accepted[pick_buf],
                   tag[pick_buf],
                   1'b0,
                   restart[pick_buf]};

    pair_word = {pick_first[5:3], first_stub,
                 pick_pair ? {pick_second[5:3], second_stub} : EMPTY_STUB};

    transfer = stub_valid && stub_ready;
  end

  // ---------------------------------------------------------------------------
  // Port and skid registers
  // ---------------------------------------------------------------------------

  // The pick stage sees only the registered skid state, so stub_ready steers
  // just the port and skid loads and stays off the send search.
  logic [47:0] load_data;
  logic [1:0]  load_stubs;
  logic [6:0]  load_trunc;
  logic        port_take;

  logic [47:0] skid_data;
  logic        skid_header;
  logic        skid_last;
  logic        skid_buf;
  logic [1:0]  skid_stubs;
  logic [6:0]  skid_trunc;

  always_comb begin
    load_data  = pick_header ? header_word : pair_word;
    load_stubs = pick_header ? 2'd0 : (pick_pair ? 2'd2 : 2'd1);
    load_trunc = pick_header ? pick_trunc : '0;
    port_take  = !stub_valid || transfer;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stub_valid <= 1'b0;
      stub_data  <= '0;
      out_header <= 1'b0;
      out_last   <= 1'b0;
      out_buf    <= 1'b0;
      out_stubs  <= '0;
      out_trunc  <= '0;
    end else if (flush) begin
      stub_valid <= 1'b0;
      stub_data  <= '0;
      out_header <= 1'b0;
      out_last   <= 1'b0;
      out_buf    <= 1'b0;
      out_stubs  <= '0;
      out_trunc  <= '0;
    end else if (port_take && skid_valid) begin
      stub_valid <= 1'b1;
      stub_data  <= skid_data;
      out_header <= skid_header;
      out_last   <= skid_last;
      out_buf    <= skid_buf;
      out_stubs  <= skid_stubs;
      out_trunc  <= skid_trunc;
    end else if (port_take && out_load) begin
      stub_valid <= 1'b1;
      stub_data  <= load_data;
      out_header <= pick_header;
      out_last   <= pick_last;
      out_buf    <= pick_buf;
      out_stubs  <= load_stubs;
      out_trunc  <= load_trunc;
    end else if (transfer) begin
      stub_valid <= 1'b0;
      stub_data  <= '0;
      out_header <= 1'b0;
      out_last   <= 1'b0;
      out_stubs  <= '0;
      out_trunc  <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      skid_data   <= '0;
      skid_header <= 1'b0;
      skid_last   <= 1'b0;
      skid_buf    <= 1'b0;
      skid_stubs  <= '0;
      skid_trunc  <= '0;
    end else if (flush) begin
      skid_valid  <= 1'b0;
    end else if (out_load && !port_take) begin
      skid_valid  <= 1'b1;
      skid_data   <= load_data;
      skid_header <= pick_header;
      skid_last   <= pick_last;
      skid_buf    <= pick_buf;
      skid_stubs  <= load_stubs;
      skid_trunc  <= load_trunc;
    end else if (port_take) begin
      skid_valid  <= 1'b0;
    end
  end

  always_comb begin
    release_buffer = '0;
    release_buffer[out_buf] = transfer && out_last;
  end

  // ---------------------------------------------------------------------------
  // Counter increments
  // ---------------------------------------------------------------------------

  // A word that leaves in the first cycle of a flush was taken by the
  // receiver, so it is still counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_inc <= 1'b0;
      stubs_inc  <= '0;
      trunc_inc  <= '0;
    end else begin
      frames_inc <= transfer && out_header;
      stubs_inc  <= transfer ? out_stubs : 2'd0;
      trunc_inc  <= transfer ? out_trunc : 7'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_n && !flush) begin
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l]) begin
          assert (state[result[l].fbuf] inside {BUF_OPEN, BUF_CLOSED});
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (result_valid[l] && result[l].hit) begin
          assert (!row_busy[result[l].fbuf][result[l].xing_pos]);
        end
      end
      if (frame_open_valid) begin
        a_open_free_buffer: assert (fbuf_free[frame_open.fbuf]);
      end
      if (frame_close_valid) begin
        a_close_open_buffer: assert (state[frame_close.fbuf] == BUF_OPEN);
      end
    end
  end

endmodule
