// Release 1.2 dealer queue cap as logic patched into release 1.1's routed top.
module gat_dealer_cap_patch (
  input  logic        clk,
  input  logic        reset,                     // the dealer's synchronous reset, active high
  input  logic [59:0] level,                     // src_level of tiles 0 to 5, ten bits each
  input  logic [71:0] history_n,                 // history[0] to [2], from their flops' QN
  input  logic [23:0] dealt,                     // history[0] of the next cycle, from its flops' D
  input  logic [10:0] ends_ahead_n,              // gat_batch's ends_ahead, from its flops' QN
  input  logic [5:0]  no_credit,                 // beat credits at zero, that is ~beat_ok
  output logic [5:0]  no_room,                   // ~deal_ok, to the choice's loads of no_credit
  output logic [5:0]  room                       // deal_ok, to the choice's loads of ~no_credit
);

  localparam int TILES = 6;
  localparam int SLOTS = 14;
  localparam int CAP   = 256;

  // FLOP OUTPUTS
  logic [71:0] history;
  logic [10:0] ends_ahead;

  assign history    = ~history_n;
  assign ends_ahead = ~ends_ahead_n;

  // CAP UPDATE
  // The next estimate is src_level, history[0] to [2] and the good edges
  // that this cycle deals to the tile. Those edges are history[0]'s next
  // value, zero for a tile not dealt, so no copy of the deal or of the head
  // beat's count is needed. They settle last, at the end of the deal, so
  // the headroom left by the rest is formed first and compared with them.
  logic [TILES-1:0][5:0]         recent;         // history[0] to [2] summed
  logic [TILES-1:0][11:0]        headroom;       // cap less two beats, less the rest of the estimate, signed
  logic [TILES-1:0]              below_next;
  logic [TILES-1:0]              below_cap;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      recent[t]     = 6'(history[4*t +: 4]) + 6'(history[24 + 4*t +: 4]) + 6'(history[48 + 4*t +: 4]);
      headroom[t]   = 12'(CAP - 2 * SLOTS) - 12'(recent[t]) - 12'(level[10*t +: 10]);
      below_next[t] = reset || $signed(headroom[t]) >= $signed(12'(dealt[4*t +: 4]));
    end
  end

  always_ff @(posedge clk)
    below_cap <= below_next;

  // DEAL MASK
  logic deal_issuing;

  assign deal_issuing = ends_ahead == '1;
  assign no_room      = no_credit | ({TILES{deal_issuing}} & ~below_cap);
  assign room         = ~no_room;

endmodule
