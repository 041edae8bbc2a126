// Shared sizes, field positions and codes of the unit.
package gat_pkg;

  // SIZES
  parameter int SIZE_LANES  = 8;                  // feature lanes of the unit as built
  parameter int LANES_MAX   = 8;
  parameter int TILES       = 6;
  parameter int ROWS        = 128;                  // destinations per tile
  parameter int DESTS       = TILES * ROWS;         // 768
  parameter int EDGE_W      = 16;
  parameter int IN_W        = 256;                  // ingress beat
  parameter int SRC_W       = 243;                  // dealer beat
  parameter int SCORE_BEATS = ROWS / 8;             // score beats per tile and batch

  // INGRESS AND DEALER KINDS
  typedef enum logic [1:0] {
    KIND_RECORD = 2'd0,
    KIND_EDGES  = 2'd1,
    KIND_SCORES = 2'd2,
    KIND_END    = 2'd3
  } kind_t;

  // EDGE QUEUE TAGS
  typedef enum logic [1:0] {
    TAG_EDGE  = 2'b00,
    TAG_START = 2'b01,                              // first edge of the next record
    TAG_END   = 2'b10,                              // end of batch
    TAG_EMPTY = 2'b11
  } tag_t;

  // CROSSBAR PAYLOAD
  function automatic int payload_width(int lanes);
    return 16 * lanes + 29;
  endfunction

  function automatic int pl_score_lsb(int lanes);
    return 16 * lanes;
  endfunction

  function automatic int pl_row_lsb(int lanes);
    return 16 * lanes + 16;
  endfunction

  function automatic int pl_rel_lsb(int lanes);
    return 16 * lanes + 23;
  endfunction

  function automatic int pl_end_bit(int lanes);
    return 16 * lanes + 27;
  endfunction

  function automatic int pl_parity_bit(int lanes);
    return 16 * lanes + 28;
  endfunction

  // CONFIGURATION ADDRESSES
  parameter logic [4:0] CFG_SLOPE    = 5'd0;
  parameter logic [4:0] CFG_REL_BASE = 5'd16;
  parameter logic [15:0] SLOPE_RESET = 16'h3e4d;    // 0.2 in BF16
  parameter logic [31:0] REL_RESET   = 32'h3f800000; // gain 1.0, bias 0

  // ARITHMETIC CONSTANTS
  parameter logic [23:0] K_POS     = 24'd12102203; // round(log2(e) * 2^23)
  parameter logic [31:0] FP32_QNAN = 32'h7fc00000;
  parameter logic [31:0] FP32_PINF = 32'h7f800000;
  parameter logic [15:0] BF16_QNAN = 16'h7fc0;

endpackage
