// ============================================================================
// bmx_pkg.sv : shared types and sizes of bmx
// ============================================================================

package bmx_pkg;

  // Sizes
  localparam int TERMS_MAX     = 16;
  localparam int TERM_BITS     = 12;
  localparam int SUM_BITS      = 40;
  localparam int WORD_BITS     = 96;
  localparam int SET_WORDS     = 128;
  localparam int RECORD_MAX    = 32768;
  localparam int PACKET_BITS   = 69;

  // Lane packet
  typedef enum logic [1:0] {
    OP_IDLE   = 2'd0,
    OP_ACC    = 2'd1,
    OP_ACCESS = 2'd2
  } lane_op_t;

  typedef struct packed {
    lane_op_t    op;
    logic        set;
    logic [6:0]  addr;
    logic        first;
    logic        rd;
    logic        wr;
    logic [6:0]  waddr;
    logic        owner;
    logic [47:0] data;
  } lane_packet_t;

  // Record set states
  typedef enum logic [2:0] {
    SET_FREE  = 3'd0,
    SET_ACCUM = 3'd1,
    SET_FULL  = 3'd2,
    SET_SOLVE = 3'd3,
    SET_HELD  = 3'd4
  } set_state_t;

endpackage
