// Griffon shared definitions

package griffon_pkg;

  // Packet framing
  localparam logic [15:0] MARKER = 16'h6C5D;
  localparam logic [1:0] TYPE_SUBFRAME = 2'b01;
  localparam logic [1:0] TYPE_CONFIG = 2'b10;
  localparam logic [1:0] TYPE_REPORT = 2'b11;

  // Report entry codes in bits [63:62]
  localparam logic [1:0] ENTRY_LTE = 2'b01;
  localparam logic [1:0] ENTRY_NR = 2'b10;
  localparam logic [1:0] ENTRY_TRAILER = 2'b11;

  // Subframe geometry
  localparam int NUM_CARRIERS = 8;
  localparam int SYMBOLS = 14;
  localparam int SUBCARRIERS = 1200;
  localparam int RES_PER_SUBFRAME = SYMBOLS * SUBCARRIERS;
  localparam int BEATS_PER_SUBFRAME = RES_PER_SUBFRAME / 2;
  localparam int LAST_BEAT = BEATS_PER_SUBFRAME - 1;

  // Grid organisation
  localparam int GRID_BANKS = 2;
  localparam int GRID_MACROS = 9;
  localparam int GRID_WORDS = (RES_PER_SUBFRAME + GRID_MACROS - 1) / GRID_MACROS;
  localparam int GRID_WORD_BITS = 39;
  localparam int STATIC_FLAGS = 7;

  // Fixed latencies in clk_core cycles
  localparam int GRID_RD_LAT = 4;
  localparam int DRAIN_LAT = 6;

  // Buffers
  localparam int FIFO_DEPTH = 16;
  localparam int REPORT_DEPTH = 34;
  localparam int MAX_CONFIG_WRITES = 16;

  // Register addresses
  localparam logic [2:0] REG_CONTROL = 3'd0;
  localparam logic [2:0] REG_LTE_RANGE = 3'd1;
  localparam logic [2:0] REG_NR_RANGE = 3'd2;
  localparam logic [2:0] REG_SSB_POS = 3'd3;
  localparam logic [2:0] REG_LTE_THRESHOLD = 3'd4;
  localparam logic [2:0] REG_MBSFN_THRESHOLD = 3'd5;
  localparam logic [2:0] REG_NR_THRESHOLD = 3'd6;

  // Register reset values
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0054;
  localparam logic [31:0] RESET_LTE_RANGE = 32'h01F7_0000;
  localparam logic [31:0] RESET_NR_RANGE = 32'h03EF_0000;
  localparam logic [31:0] RESET_SSB_POS = 32'h0000_0200;
  localparam logic [31:0] RESET_THRESHOLD = 32'hFFFF_FFFF;

  // Field limits
  localparam int LTE_MAX_ID = 503;
  localparam int NR_MAX_ID = 1007;
  localparam int SSB_MAX_RB = 80;
  localparam int SSB_MAX_SYMBOL = 10;

  // Bank descriptor, registers already decoded
  typedef struct packed {
    logic [2:0] carrier;
    logic [9:0] frame;
    logic [3:0] subframe;
    logic ssb;
    logic lte_en;
    logic nr_en;
    logic [1:0] cfi;
    logic [6:0] nrb;
    logic [8:0] lte_first;
    logic [8:0] lte_last;
    logic [9:0] nr_first;
    logic [9:0] nr_last;
    logic [6:0] ssb_rb;
    logic [3:0] ssb_sym;
    logic [31:0] lte_threshold;
    logic [31:0] mbsfn_threshold;
    logic [31:0] nr_threshold;
    logic [3:0] generation;
  } bank_desc_t;

  // Resource blocks of a bandwidth code
  function automatic logic [6:0] bw_to_nrb(input logic [2:0] code);
    case (code)
      3'd0: bw_to_nrb = 7'd6;
      3'd1: bw_to_nrb = 7'd15;
      3'd2: bw_to_nrb = 7'd25;
      3'd3: bw_to_nrb = 7'd50;
      3'd4: bw_to_nrb = 7'd75;
      default: bw_to_nrb = 7'd100;
    endcase
  endfunction

endpackage
