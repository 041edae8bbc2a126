// Tile choice for a source or edge beat from the registered estimate comparisons.
module gat_dealer_choice
  import gat_pkg::*;
(
  input  logic [TILES-1:0][TILES-1:0] beaten,       // [t][u]: u has fewer queued edges, or as many and a lower index
  input  logic [TILES-1:0][TILES-1:0] near,         // [t][u]: t has at most 32 queued edges more than u
  input  logic [TILES-1:0]            beat_ok,      // beat credit left
  input  logic [TILES-1:0]            record_ok,    // record credit left
  input  logic [TILES-1:0]            need_record,  // the tile does not hold the source
  input  logic                        stay_allowed, // rule 1 applies
  input  logic [TILES-1:0]            stay,         // one-hot tile of the last beat of the source
  output logic [TILES-1:0]            choice        // one-hot, or zero to wait
);

  // RULE 1: STAY ON THE TILE THAT HOLDS THE SOURCE
  logic [TILES-1:0] close;
  logic [TILES-1:0] stay_pick;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      close[t] = beat_ok[t];
      for (int u = 0; u < TILES; u++)
        if (u != t && beat_ok[u] && !near[t][u])
          close[t] = 1'b0;
    end
  end

  assign stay_pick = stay_allowed ? stay & close : '0;

  // RULE 2: FEWEST QUEUED EDGES, LOWEST INDEX ON A TIE
  logic [TILES-1:0] eligible;
  logic [TILES-1:0] lowest;

  assign eligible = beat_ok & (~need_record | record_ok);

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      lowest[t] = eligible[t];
      for (int u = 0; u < TILES; u++)
        if (u != t && eligible[u] && beaten[t][u])
          lowest[t] = 1'b0;
    end
  end

  assign choice = stay_pick != '0 ? stay_pick : lowest;

endmodule
