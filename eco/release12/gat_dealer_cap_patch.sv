// Release 1.2 dealer queue cap as logic patched into release 1.1's routed top.
module gat_dealer_cap_patch (
  input  logic        clk,
  input  logic        reset,                     // the dealer's synchronous reset, active high
  input  logic [59:0] level,                     // src_level of tiles 0 to 5, ten bits each
  input  logic [71:0] history_n,                 // history[0] to [2], from their flops' QN
  input  logic [23:0] dealt,                     // history[0] of the next cycle, from its flops' D
  input  logic [255:0] beat_n,                   // the ingress head beat, from its flops' QN
  input  logic [10:0] ends_ahead_n,              // gat_batch's ends_ahead, from its flops' QN
  input  logic [5:0]  no_credit,                 // beat credits at zero, that is ~beat_ok
  output logic [5:0]  no_room,                   // ~deal_ok, to the choice's loads of no_credit
  output logic [5:0]  room                       // deal_ok, to the choice's loads of ~no_credit
);

  localparam int TILES     = 6;
  localparam int SLOTS     = 14;
  localparam int REC_SLOTS = 6;
  localparam int CAP       = 256;

  // FLOP OUTPUTS
  logic [71:0]  history;
  logic [255:0] beat;
  logic [10:0]  ends_ahead;

  assign history    = ~history_n;
  assign beat       = ~beat_n;
  assign ends_ahead = ~ends_ahead_n;

  // GOOD EDGES OF THE HEAD BEAT
  // The dealer's own count, formed again from the head beat's flops: it is
  // early in the cycle, where the deal that selects it is late.
  logic        is_source;
  logic [2:0]  source_count;
  logic [3:0]  edge_count;
  logic [3:0]  count;
  logic [1:0]  slot_tile [SLOTS];
  logic [3:0]  good_count;

  assign is_source    = beat[255:254] == 2'd0;
  assign source_count = beat[242:240] > 3'd6 ? 3'd6 : beat[242:240];
  assign edge_count   = beat[227:224] > 4'd14 ? 4'd14 : beat[227:224];
  assign count        = is_source ? {1'b0, source_count} : edge_count;

  always_comb begin
    good_count = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (!is_source)
        slot_tile[j] = beat[16*j + 8 +: 2];
      else if (j < REC_SLOTS)
        slot_tile[j] = beat[144 + 16*j + 8 +: 2];
      else
        slot_tile[j] = '0;
      good_count = good_count + 4'(4'(j) < count && slot_tile[j] != 2'b11);
    end
  end

  // CAP UPDATE
  // The estimate less this cycle's beat is compared with the cap less the
  // head beat's good edges and less nothing, and the deal, which settles
  // late, picks one at the flop: a tile dealt this cycle has a nonzero
  // dealt exactly when the beat has good edges, and otherwise both agree.
  // Three history entries add at most 45, so both limits lie within 183 and
  // 242 and take eight bits.
  logic [TILES-1:0][5:0] recent;                 // history[0] to [2] summed
  logic [TILES-1:0][7:0] limit_without;
  logic [TILES-1:0][7:0] limit_with;
  logic [TILES-1:0][9:0] tile_level;
  logic [TILES-1:0]      room_without;
  logic [TILES-1:0]      room_with;
  logic [TILES-1:0]      dealt_any;
  logic [TILES-1:0]      below_next;
  logic [TILES-1:0]      below_cap;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      recent[t]        = 6'(history[4*t +: 4]) + 6'(history[24 + 4*t +: 4]) + 6'(history[48 + 4*t +: 4]);
      limit_without[t] = 8'(CAP - SLOTS) - 8'(recent[t]);
      limit_with[t]    = limit_without[t] - 8'(good_count);
      tile_level[t]    = level[10*t +: 10];
      room_without[t]  = tile_level[t][9:8] == '0 && tile_level[t][7:0] <= limit_without[t];
      room_with[t]     = tile_level[t][9:8] == '0 && tile_level[t][7:0] <= limit_with[t];
      dealt_any[t]     = dealt[4*t +: 4] != '0;
      below_next[t]    = dealt_any[t] ? room_with[t] || reset : room_without[t] || reset;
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
