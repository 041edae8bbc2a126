// Least record credit of each tile, and records dealt to a tile without one.
module gat_record_credit_probe
  import gat_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [TILES-1:0]      deal,
  input logic                  uses_record,
  input logic [TILES-1:0][6:0] record_credits
);

  int least [TILES];
  int short_deals;                               // records dealt to a tile at 0

  initial begin
    foreach (least[t])
      least[t] = 64;
    short_deals = 0;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      for (int t = 0; t < TILES; t++) begin
        if (int'(record_credits[t]) < least[t])
          least[t] = int'(record_credits[t]);
        if (deal[t] && uses_record && record_credits[t] == '0)
          short_deals++;
      end
    end
  end

  // The bench's pass check skips lines that begin with a dash.
  final begin
    string tiles;
    int    lowest;
    tiles = "";
    lowest = 64;
    foreach (least[t]) begin
      tiles = {tiles, $sformatf(" %0d", least[t])};
      if (least[t] < lowest)
        lowest = least[t];
    end
    $display("- record credits: least %0d (tiles 0 to 5:%s), %0d records dealt to a tile with none",
             lowest, tiles, short_deals);
  end

endmodule

bind gat_dealer gat_record_credit_probe u_record_credit_probe (
  .clk            (clk),
  .rst_n          (rst_n),
  .deal           (deal),
  .uses_record    (uses_record),
  .record_credits (record_credits)
);
