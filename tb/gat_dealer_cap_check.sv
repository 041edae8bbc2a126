// Checks of the dealer's queue cap, bound into the dealer and the batch unit by the benches that make builds.

// DEALER
// A source or edge beat that takes the tile choice goes, while the tiles
// issue the batch being dealt, only to a tile whose estimate is at most CAP
// less two beats, and it waits only when no tile may take it. The rest of a
// split beat and the end beat wait for beat credits alone. The estimate can
// lack the beat dealt five cycles before, so a tile at the limit of 228
// holds at most 242 and takes one more beat to reach the cap of 256.
module gat_dealer_cap_check #(
  parameter int CAP   = 256,
  parameter int SLOTS = 14
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          deal_issuing,
  input logic                          beat_valid,
  input logic [1:0]                    kind,
  input logic                          has_good,
  input logic                          source_valid,
  input logic                          second,
  input logic [gat_pkg::TILES-1:0]     second_tile,
  input logic [gat_pkg::TILES-1:0]     deal,
  input logic [gat_pkg::TILES-1:0]     beat_ok,
  input logic [gat_pkg::TILES-1:0]     record_ok,
  input logic [gat_pkg::TILES-1:0]     holds,
  input logic [gat_pkg::TILES-1:0][10:0] estimate
);

  import gat_pkg::*;

  localparam int LIMIT = CAP - 2 * SLOTS;

  string where;

  initial
    where = $sformatf("%m");

  // COUNTS
  int capped_deals;                              // beats dealt under the cap
  int held_by_cap;                               // cycles a beat waited on the cap alone
  int largest_at_deal;                           // largest estimate of a tile given a capped beat
  int largest_at_end;                            // largest estimate at an end beat while capping
  int free_deals;                                // beats dealt with no cap
  int largest_free;                              // largest estimate of a tile given a beat with no cap
  int end_beats;

  bit active;

  // RULE
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      active = rst_n === 1'b0;
    end else if (active && beat_valid === 1'b1) begin
      bit               choosing;
      bit               capping;
      logic [TILES-1:0] by_credit;
      logic [TILES-1:0] allowed;

      capping  = deal_issuing === 1'b1;
      choosing = !second && has_good
                 && (kind == KIND_RECORD || (kind == KIND_EDGES && source_valid));
      for (int t = 0; t < TILES; t++) begin
        by_credit[t] = beat_ok[t] && ((holds[t] && kind == KIND_EDGES) || record_ok[t]);
        allowed[t]   = by_credit[t] && (!capping || int'(estimate[t]) <= LIMIT);
      end

      if (choosing) begin
        if ($countones(deal) > 1)
          $error("%s: a source or edge beat dealt to tiles %b", where, deal);
        for (int t = 0; t < TILES; t++)
          if (deal[t]) begin
            if (!allowed[t])
              $error("%s: beat dealt to tile %0d with estimate %0d (cap %0s, beat credit %0d, record credit %0d)",
                     where, t, estimate[t], capping ? "on" : "off", beat_ok[t], record_ok[t]);
            if (capping) begin
              capped_deals++;
              if (int'(estimate[t]) > largest_at_deal)
                largest_at_deal = int'(estimate[t]);
            end else begin
              free_deals++;
              if (int'(estimate[t]) > largest_free)
                largest_free = int'(estimate[t]);
            end
          end
        if (deal == '0) begin
          if (allowed != '0)
            $error("%s: beat waits while tiles %b may take it (cap %0s, estimates %0d %0d %0d %0d %0d %0d)",
                   where, allowed, capping ? "on" : "off", estimate[0], estimate[1], estimate[2],
                   estimate[3], estimate[4], estimate[5]);
          if (by_credit != '0)
            held_by_cap++;
        end
      end

      if (second && (second_tile & beat_ok) != '0 && deal != second_tile)
        $error("%s: rest of a split beat not dealt to tile %b with its beat credit (dealt %b)",
               where, second_tile, deal);

      if (!second && kind == KIND_END) begin
        if (&beat_ok && deal != '1)
          $error("%s: end beat not dealt with every beat credit", where);
        if (deal == '1) begin
          end_beats++;
          if (capping)
            for (int t = 0; t < TILES; t++)
              if (int'(estimate[t]) > largest_at_end)
                largest_at_end = int'(estimate[t]);
          $display("dealer cap in %s: %0d end beats, %0d beats dealt under the cap (largest estimate %0d), %0d cycles held by the cap, largest estimate at an end beat %0d, %0d beats with no cap (largest estimate %0d)",
                   where, end_beats, capped_deals, largest_at_deal, held_by_cap, largest_at_end,
                   free_deals, largest_free);
        end
      end
    end
  end

endmodule

// BATCH COUNT
// The cap follows ends_ahead, end beats dealt less batch_go pulses. It
// relies on that count being exact and at least -1, so that -1 means the
// last batch_go started the batch being dealt.
module gat_dealer_cap_batch_check (
  input logic               clk,
  input logic               rst_n,
  input logic               deal_end,
  input logic               batch_go,
  input logic signed [10:0] ends_ahead,
  input logic               deal_issuing
);

  int  ahead;
  int  largest;
  bit  active;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      active  = rst_n === 1'b0;
      ahead   = 0;
      largest = 0;
    end else if (active) begin
      if (int'(ends_ahead) != ahead)
        $error("%m: ends_ahead %0d where %0d end beats are ahead of batch_go", ends_ahead, ahead);
      if ((deal_issuing === 1'b1) != (ahead == -1))
        $error("%m: deal_issuing %b with %0d end beats ahead of batch_go", deal_issuing, ahead);
      ahead = ahead + int'(deal_end === 1'b1) - int'(batch_go === 1'b1);
      if (ahead < -1)
        $error("%m: %0d end beats ahead of batch_go, below -1", ahead);
      if (ahead > largest) begin
        largest = ahead;
        $display("dealer cap in %m: %0d end beats ahead of batch_go", largest);
      end
    end
  end

endmodule
