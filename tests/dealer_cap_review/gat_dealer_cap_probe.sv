// Probe of the dealer's queued-edge estimate against the edges each tile really holds, bound into gat_top.

module gat_dealer_cap_probe #(
  parameter int LIMIT = 228
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic                            deal_issuing,
  input logic                            dealt_first,
  input logic                            dealt_end,
  input logic                            second,
  input logic [gat_pkg::TILES-1:0]       deal,
  input logic [3:0]                      good_count,
  input logic [gat_pkg::TILES-1:0][10:0] estimate,
  input logic [gat_pkg::TILES-1:0]       edge_granted,
  input logic [gat_pkg::TILES-1:0]       end_taken,
  input logic [gat_pkg::TILES-1:0]       src_valid,
  input logic [1:0]                      src_kind,
  input logic [gat_pkg::SRC_W-1:0]       src_data,
  input logic [gat_pkg::TILES-1:0][9:0]  src_level,
  input logic [gat_pkg::TILES-1:0]       tile_rst_n
);

  import gat_pkg::*;

  // Edges and end entries dealt to a tile and not yet granted or started,
  // counted as the estimate counts them: a whole beat in its first cycle.
  int held [TILES];

  int short_cycles;                              // cycles with the estimate below held
  int short_other;                               // of those, cycles with no beat dealt five cycles before
  int dealt_count [TILES][6];                    // good edges dealt to the tile 1 to 6 cycles ago
  int largest_short;
  int largest_held_capped;                       // largest held while capping
  int largest_after_deal;                        // largest held after a beat dealt while capping
  int largest_held_end;                          // largest held at an end beat dealt while capping
  int largest_estimate_end;
  int capped_cycles;
  int rest_waits;                                // cycles the rest of a split beat waited for a credit
  int gap_deals;                                 // capped beats given to a tile holding more than its estimate
  int over_cap_deals;                            // capped beats that left a tile above the cap

  // src_level as the tiles should show it: a dealer beat from the fourth
  // cycle after it is on the bus (the fifth after its deal), a grant or an
  // end entry taken from the second cycle after.
  int arriving [TILES][3];                       // bus edges 1 to 3 cycles ago
  int leaving [TILES];                           // grants and end entries of the last cycle
  int level_model [TILES];
  int level_checked;                             // tile-cycles compared
  int level_mismatch;
  int settle [TILES];                            // cycles since the tile left reset

  function automatic int bus_edges();
    int edges;
    edges = 0;
    if (src_kind == KIND_RECORD) begin
      for (int j = 0; j < 6; j++)
        if (j < int'(src_data[242:240]) && src_data[144 + 16*j + 14 +: 2] != TAG_EMPTY)
          edges++;
    end else if (src_kind == KIND_EDGES) begin
      for (int j = 0; j < 14; j++)
        if (j < int'(src_data[227:224]) && src_data[16*j + 14 +: 2] != TAG_EMPTY)
          edges++;
    end else if (src_kind == KIND_END) begin
      edges = 1;
    end
    return edges;
  endfunction

  bit active;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      active = rst_n === 1'b0;
      foreach (held[t]) begin
        held[t] = 0;
        for (int d = 0; d < 6; d++)
          dealt_count[t][d] = 0;
      end
    end else if (active) begin
      for (int t = 0; t < TILES; t++) begin
        if (int'(estimate[t]) < held[t]) begin
          short_cycles++;
          if (dealt_count[t][4] < held[t] - int'(estimate[t]))
            short_other++;
          if (held[t] - int'(estimate[t]) > largest_short) begin
            largest_short = held[t] - int'(estimate[t]);
            $display("cap probe: cycle %0t tile %0d estimate %0d below %0d held", $time, t, estimate[t], held[t]);
          end
        end
        if (deal_issuing === 1'b1 && held[t] > largest_held_capped)
          largest_held_capped = held[t];
      end
      if (deal_issuing === 1'b1)
        capped_cycles++;
      if (second === 1'b1 && deal == '0)
        rest_waits++;

      // End beat dealt while capping: the queues left for the drain
      if (dealt_end === 1'b1 && deal_issuing === 1'b1) begin
        string levels;
        levels = "";
        for (int t = 0; t < TILES; t++) begin
          levels = {levels, $sformatf(" %0d/%0d", held[t], estimate[t])};
          if (held[t] > largest_held_end)
            largest_held_end = held[t];
          if (int'(estimate[t]) > largest_estimate_end)
            largest_estimate_end = int'(estimate[t]);
        end
        $display("cap probe: end beat at %0t, held/estimate per tile%s", $time, levels);
      end

      // Update for the next cycle
      for (int t = 0; t < TILES; t++) begin
        for (int d = 5; d > 0; d--)
          dealt_count[t][d] = dealt_count[t][d - 1];
        dealt_count[t][0] = dealt_first === 1'b1 && deal[t] ? int'(good_count) : 0;
        if (dealt_first === 1'b1 && deal[t]) begin
          if (deal_issuing === 1'b1 && held[t] > int'(estimate[t]))
            gap_deals++;
          held[t] += int'(good_count);
          if (deal_issuing === 1'b1 && held[t] > 256)
            over_cap_deals++;
          if (deal_issuing === 1'b1 && held[t] > largest_after_deal)
            largest_after_deal = held[t];
        end
        if (dealt_end === 1'b1 && deal[t])
          held[t] += 1;
        held[t] -= int'(edge_granted[t] === 1'b1) + int'(end_taken[t] === 1'b1);
      end
    end
  end

  always @(posedge clk) begin
    for (int t = 0; t < TILES; t++) begin
      if (tile_rst_n[t] !== 1'b1) begin
        settle[t] = 0;
        level_model[t] = 0;
        for (int d = 0; d < 3; d++)
          arriving[t][d] = 0;
        leaving[t] = 0;
      end else begin
        if (settle[t] > 16) begin
          level_checked++;
          if (int'(src_level[t]) != level_model[t]) begin
            level_mismatch++;
            if (level_mismatch <= 5)
              $display("cap probe: cycle %0t tile %0d src_level %0d, expected %0d", $time, t, src_level[t],
                       level_model[t]);
          end
        end
        settle[t]++;
        level_model[t] += arriving[t][2] - leaving[t];
        for (int d = 2; d > 0; d--)
          arriving[t][d] = arriving[t][d - 1];
        arriving[t][0] = src_valid[t] === 1'b1 ? bus_edges() : 0;
        leaving[t] = int'(edge_granted[t] === 1'b1) + int'(end_taken[t] === 1'b1);
      end
    end
  end

  final
    $display("cap probe: %0d capped cycles, %0d tile-cycles with the estimate below the held edges (at most %0d, %0d not the beat dealt five cycles before), largest held while capping %0d, after a capped deal %0d, at an end beat %0d (estimate %0d), %0d cycles with the rest of a split beat waiting, %0d capped beats to a tile above its estimate, %0d leaving it above 256, src_level as modelled in %0d of %0d tile-cycles",
             capped_cycles, short_cycles, largest_short, short_other, largest_held_capped, largest_after_deal, largest_held_end,
             largest_estimate_end, rest_waits, gap_deals, over_cap_deals, level_checked - level_mismatch, level_checked);

endmodule

bind gat_top gat_dealer_cap_probe u_dealer_cap_probe (
  .clk          (clk),
  .rst_n        (dealer_rst_n),
  .deal_issuing (u_dealer.deal_issuing),
  .dealt_first  (u_dealer.dealt_first),
  .dealt_end    (u_dealer.dealt_end),
  .second       (u_dealer.second),
  .deal         (u_dealer.deal),
  .good_count   (u_dealer.good_count),
  .estimate     (u_dealer.estimate),
  .edge_granted ({u_tile_5.u_src.edge_granted, u_tile_4.u_src.edge_granted, u_tile_3.u_src.edge_granted,
                  u_tile_2.u_src.edge_granted, u_tile_1.u_src.edge_granted, u_tile_0.u_src.edge_granted}),
  .end_taken    ({u_tile_5.u_src.end_taken, u_tile_4.u_src.end_taken, u_tile_3.u_src.end_taken,
                  u_tile_2.u_src.end_taken, u_tile_1.u_src.end_taken, u_tile_0.u_src.end_taken}),
  .src_valid    (src_valid),
  .src_kind     (src_kind),
  .src_data     (src_data),
  .src_level    (src_level),
  .tile_rst_n   ({u_tile_5.rst_src_n, u_tile_4.rst_src_n, u_tile_3.rst_src_n,
                  u_tile_2.rst_src_n, u_tile_1.rst_src_n, u_tile_0.rst_src_n})
);
