// Receiver constants and types

package dlrx_pkg;

  // grid and ports
  localparam int NUM_PORTS    = 4;
  localparam int NUM_LAYERS   = 4;
  localparam int NUM_LANES    = 2;
  localparam int NUM_BANKS    = 16;
  localparam int NUM_BUFFERS  = 3;
  localparam int BANK_DEPTH   = 512;
  localparam int QUEUE_DEPTH  = 16;
  localparam int SYMBOL_RANGE = 280;
  localparam int PHASE_ENTRIES = 28;

  // frame format
  localparam logic [15:0] ETHERTYPE        = 16'h88B5;
  localparam logic [47:0] UNIT_ADDRESS_RST = 48'h02_44_4C_52_58_00;
  localparam int          FRAME_MIN_BYTES  = 64;
  localparam int          FRAME_MAX_BYTES  = 1518;
  localparam int          PAYLOAD_MAX      = 1500;

  // symbol timing
  localparam int MIN_INTERVAL_SCLK = 5200;
  localparam int MIN_INTERVAL_CORE = 1731;
  localparam int T_GUARD_RST       = 1000;
  localparam int T_GUARD_MIN       = 1000;
  localparam int T_GUARD_MAX       = 1700;
  localparam int LATENCY_SCLK      = 760;

  // compression methods
  localparam logic [1:0] METHOD_BFP   = 2'd1;
  localparam logic [1:0] METHOD_BS    = 2'd2;
  localparam logic [1:0] METHOD_MULAW = 2'd3;

  // section outcomes
  localparam logic [2:0] OUTCOME_ACCEPTED      = 3'd0;
  localparam logic [2:0] OUTCOME_LATE          = 3'd1;
  localparam logic [2:0] OUTCOME_EARLY         = 3'd2;
  localparam logic [2:0] OUTCOME_NOT_ACCEPTING = 3'd3;
  localparam logic [2:0] OUTCOME_MALFORMED     = 3'd4;

  // stored RE
  typedef struct packed {
    logic [3:0]  rank;
    logic [15:0] i;
    logic [15:0] q;
  } grid_word_t;

  // one RE from the expander, still compressed
  typedef struct packed {
    logic [3:0]  bank;
    logic [8:0]  address;
    logic [1:0]  buffer;
    logic [3:0]  rank;
    logic [1:0]  method;
    logic [4:0]  width;
    logic [7:0]  param;
    logic [15:0] code_i;
    logic [15:0] code_q;
  } re_code_t;

  // one RE write into the merge crossbar
  typedef struct packed {
    logic [3:0]  bank;
    logic [1:0]  buffer;
    logic [8:0]  address;
    grid_word_t  word;
  } re_write_t;

endpackage
