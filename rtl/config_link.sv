// ===========================================================================
// config_link.sv  Configuration packets, parameter set and counters
// ===========================================================================

module config_link
  import portofino_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  input  logic        core_open,
  output param_set_t  params,

  input  logic [15:0] discard_inc,
  input  logic [2:0]  collision_inc,
  input  logic [1:0]  lookup_inc,
  input  logic        frames_inc,
  input  logic [1:0]  stubs_inc,
  input  logic [6:0]  trunc_inc
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [5:0] ADDR_CHIP   = 6'h00;
  localparam logic [5:0] ADDR_SEG    = 6'h08;
  localparam logic [5:0] ADDR_CAP    = 6'h0C;
  localparam logic [5:0] ADDR_WIDTH  = 6'h0D;
  localparam logic [5:0] ADDR_TAG    = 6'h0E;
  localparam logic [5:0] ADDR_STATUS = 6'h0F;
  localparam logic [5:0] ADDR_COUNT  = 6'h10;
  localparam logic [5:0] ADDR_CLEAR  = 6'h1F;

  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ  = 2'b10;

  localparam int COUNTERS = 6;

  // Counter order follows the register map
  localparam int FRAMES     = 0;
  localparam int STUBS      = 1;
  localparam int TRUNCATED  = 2;
  localparam int DISCARDED  = 3;
  localparam int COLLISIONS = 4;
  localparam int LOOKUPS    = 5;

  // ---------------------------------------------------------------------------
  // Packet decode
  // ---------------------------------------------------------------------------

  logic       in_transfer;
  logic       out_transfer;
  logic       expect_data;
  logic [5:0] write_addr;
  logic       command_read;
  logic       command_write;
  logic       data_write;
  logic [5:0] read_addr;

  assign in_transfer   = cfg_in_valid && cfg_in_ready;
  assign out_transfer  = cfg_out_valid && cfg_out_ready;
  assign command_read  = in_transfer && !expect_data && (cfg_in_data[7:6] == OP_READ);
  assign command_write = in_transfer && !expect_data && (cfg_in_data[7:6] == OP_WRITE);
  assign data_write    = in_transfer && expect_data;

  // The read address is registered with the command, so the register
  // multiplexer never sits behind the input pins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (command_read) begin
      read_addr <= cfg_in_data[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      write_addr  <= '0;
    end else if (command_write) begin
      expect_data <= 1'b1;
      write_addr  <= cfg_in_data[5:0];
    end else if (data_write) begin
      expect_data <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Written parameter set
  // ---------------------------------------------------------------------------

  logic set_write;
  logic clear_write;

  assign set_write   = data_write && (write_addr <= ADDR_WIDTH);
  assign clear_write = data_write && (write_addr == ADDR_CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      params.chip_enable <= '1;
      params.chip_window <= '1;
      params.chip_offset <= '0;
      params.seg_first   <= '0;
      params.seg_last    <= '1;
      params.cap         <= 8'h40;
      params.width_limit <= 2'd3;
      params.tag         <= '0;
    end else if (set_write) begin
      params.tag <= params.tag + 1'b1;
      for (int c = 0; c < 8; c++) begin
        if (write_addr == ADDR_CHIP + 6'(c)) begin
          params.chip_enable[c] <= cfg_in_data[7];
          params.chip_window[c] <= cfg_in_data[6:4];
          params.chip_offset[c] <= cfg_in_data[3:0];
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (write_addr == ADDR_SEG + 6'(s)) begin
          params.seg_last[s]  <= cfg_in_data[7:4];
          params.seg_first[s] <= cfg_in_data[3:0];
        end
      end
      if (write_addr == ADDR_CAP) begin
        params.cap <= cfg_in_data;
      end
      if (write_addr == ADDR_WIDTH) begin
        params.width_limit <= cfg_in_data[1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  logic [COUNTERS-1:0][15:0] count;
  logic [COUNTERS-1:0][15:0] increment;
  logic [COUNTERS-1:0][16:0] count_sum;
  logic [COUNTERS-1:0][7:0]  count_high;
  logic [COUNTERS-1:0]       snapshot;

  assign increment[FRAMES]     = 16'(frames_inc);
  assign increment[STUBS]      = 16'(stubs_inc);
  assign increment[TRUNCATED]  = 16'(trunc_inc);
  assign increment[DISCARDED]  = discard_inc;
  assign increment[COLLISIONS] = 16'(collision_inc);
  assign increment[LOOKUPS]    = 16'(lookup_inc);

  logic answer_value;
  logic answer_take;

  // A counter is read when the echo of its low byte's command leaves, which
  // also copies its high byte for the next read
  assign answer_take = cfg_out_valid && cfg_out_ready && !answer_value;

  always_comb begin
    for (int n = 0; n < COUNTERS; n++) begin
      count_sum[n] = {1'b0, count[n]} + {1'b0, increment[n]};
      snapshot[n]  = answer_take && (read_addr == ADDR_COUNT + 6'(2*n));
    end
  end

  // A clear in the same cycle as an increment leaves the counter at 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count      <= '0;
      count_high <= '0;
    end else begin
      for (int n = 0; n < COUNTERS; n++) begin
        if (clear_write) begin
          count[n] <= '0;
        end else if (count_sum[n][16]) begin
          count[n] <= '1;
        end else begin
          count[n] <= count_sum[n][15:0];
        end
        if (clear_write) begin
          count_high[n] <= '0;
        end else if (snapshot[n]) begin
          count_high[n] <= count[n][15:8];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read value
  // ---------------------------------------------------------------------------

  logic [7:0] read_value;

  always_comb begin
    read_value = '0;
    for (int c = 0; c < 8; c++) begin
      if (read_addr == ADDR_CHIP + 6'(c)) begin
        read_value = {params.chip_enable[c], params.chip_window[c], params.chip_offset[c]};
      end
    end
    for (int s = 0; s < 4; s++) begin
      if (read_addr == ADDR_SEG + 6'(s)) begin
        read_value = {params.seg_last[s], params.seg_first[s]};
      end
    end
    if (read_addr == ADDR_CAP) begin
      read_value = params.cap;
    end
    if (read_addr == ADDR_WIDTH) begin
      read_value = {6'd0, params.width_limit};
    end
    if (read_addr == ADDR_TAG) begin
      read_value = {4'd0, params.tag};
    end
    // STATUS[1] TRUNC: the cap has dropped a stub since the last rst_n or
    // CLEAR write. The counter saturates and is cleared only with it, so the
    // flag is the counter's nonzero test and needs no register of its own.
    if (read_addr == ADDR_STATUS) begin
      read_value = {6'd0, count[TRUNCATED] != 16'd0, core_open};
    end
    for (int n = 0; n < COUNTERS; n++) begin
      if (read_addr == ADDR_COUNT + 6'(2*n)) begin
        read_value = count[n][7:0];
      end
      if (read_addr == ADDR_COUNT + 6'(2*n+1)) begin
        read_value = count_high[n];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read answer
  // ---------------------------------------------------------------------------

  // cfg_in_ready leaves reset low and rises at the first edge after release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_in_ready  <= 1'b0;
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
      answer_value  <= 1'b0;
    end else if (command_read) begin
      cfg_in_ready  <= 1'b0;
      cfg_out_valid <= 1'b1;
      cfg_out_data  <= cfg_in_data;
      answer_value  <= 1'b0;
    end else if (answer_take) begin
      cfg_out_data  <= read_value;
      answer_value  <= 1'b1;
    end else if (out_transfer) begin
      cfg_in_ready  <= 1'b1;
      cfg_out_valid <= 1'b0;
      cfg_out_data  <= '0;
      answer_value  <= 1'b0;
    end else if (!cfg_out_valid) begin
      cfg_in_ready  <= 1'b1;
    end
  end

endmodule
