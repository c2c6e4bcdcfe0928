// ===========================================================================
// portofino_pkg.sv  Shared sizes and record types
// ===========================================================================

package portofino_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int BANKS       = 10;
  localparam int CLUSTERS    = 8;
  localparam int XING_W      = 11;
  localparam int BUS_W       = 128;
  localparam int WORD_W      = BUS_W + XING_W;
  localparam int GAP_W       = 16;
  localparam int PIX_WORD_W  = WORD_W + GAP_W;
  localparam int STR_WORD_W  = WORD_W + 1;
  localparam int COLUMNS     = 960;
  localparam int POSITIONS   = 1920;
  localparam int ADDR_W      = 8;
  localparam int DATA_W      = 32;
  localparam int SEQ_W       = 4;
  localparam int CANDIDATES  = 8;

  // ---------------------------------------------------------------------------
  // Written parameter set, as the configuration registers hold it
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]      chip_enable;
    logic [7:0][2:0] chip_window;
    logic [7:0][3:0] chip_offset;
    logic [3:0][3:0] seg_first;
    logic [3:0][3:0] seg_last;
    logic [7:0]      cap;
    logic [1:0]      width_limit;
    logic [3:0]      tag;
  } param_set_t;

  // ---------------------------------------------------------------------------
  // Issued lookup, from the strip window to the crossbar and a lane
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        gen;
    logic [3:0]  bank0;
    logic [1:0]  col_sel;
    logic        base_odd;
    logic [2:0]  window;
    logic [3:0]  row_first;
    logic [3:0]  row_last;
    logic [10:0] position;
    logic [1:0]  segment;
    logic [2:0]  xing_pos;
    logic [2:0]  strip_slot;
    logic        fbuf;
  } lookup_t;

  // ---------------------------------------------------------------------------
  // Lane result, one for every lookup
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        hit;
    logic        fbuf;
    logic [2:0]  xing_pos;
    logic [2:0]  strip_slot;
    logic [10:0] position;
    logic [3:0]  bend;
    logic [3:0]  row;
    logic [1:0]  segment;
  } result_t;

  // ---------------------------------------------------------------------------
  // Frame events, from the strip window to the framer
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        fbuf;
    logic [7:0]  frame;
    logic [7:0]  cap;
    logic [3:0]  tag;
    logic        restart;
  } frame_open_t;

  typedef struct packed {
    logic        fbuf;
    logic [6:0]  lookups;
    logic [3:0]  accepted;
  } frame_close_t;

endpackage
