// Batch boundary: batch_go to all tiles and the batch counts of the dealer.
module gat_batch
  import gat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TILES-1:0] tile_idle,
  input  logic             scores_settled,   // every score credit is back
  input  logic             deal_record,      // a record beat is dealt in this cycle
  input  logic             deal_end,         // an end beat is dealt in this cycle

  output logic             batch_go,
  output logic             score_hold,       // hold score beats of the ingress batch
  output logic             tiles_ready,      // every tile has shown tile_idle since reset
  output logic             batch_active
);

  // TILE STATE
  // A tile counts as idle only once tile_idle has been low since the last
  // batch_go, because tile_idle falls a few cycles after the pulse.
  logic [TILES-1:0] seen_idle;
  logic [TILES-1:0] armed;
  logic             all_idle;

  assign all_idle    = &(tile_idle & armed);
  assign tiles_ready = &seen_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_idle <= '0;
      armed     <= '0;
    end else begin
      seen_idle <= seen_idle | tile_idle;
      if (batch_go)
        armed <= '0;
      else
        armed <= armed | ~tile_idle;
    end
  end

  // BATCH COUNTS
  // waiting counts batches that the dealer has opened with a record or an
  // end beat and that have not yet started. ends_ahead is end beats dealt
  // less boundaries passed, so a score beat of batch b waits while it is
  // positive, which is until batch b-1 has started and so b-2 is swept.
  logic              batch_open;
  logic              opens;
  logic [9:0]        waiting;
  logic signed [10:0] ends_ahead;
  logic [1:0]        ends_seen;           // end beats since reset, up to 2

  assign opens = (deal_record || deal_end) && !batch_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      waiting    <= '0;
      ends_ahead <= '0;
      ends_seen  <= '0;
    end else begin
      if (deal_end)
        batch_open <= 1'b0;
      else if (deal_record)
        batch_open <= 1'b1;
      waiting    <= waiting + 10'(opens) - 10'(batch_go);
      ends_ahead <= ends_ahead + 11'(deal_end) - 11'(batch_go);
      if (deal_end && ends_seen != 2'd2)
        ends_seen <= ends_seen + 2'd1;
    end
  end

  assign score_hold = ends_seen == 2'd2 && ends_ahead > 11'sd0;

  // BOUNDARY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_go     <= 1'b0;
      batch_active <= 1'b0;
    end else begin
      batch_go     <= !batch_go && all_idle && scores_settled && waiting != '0;
      batch_active <= batch_go || (batch_active && !all_idle);
    end
  end

  // CHECKS
  // Checks start once this module's reset has been low for eight edges in a
  // row. The reset pipeline, seven flops from a pin to a tile's units, can
  // power up holding shorter pulses, which leave other units and the history
  // of $past random, while the minimum reset is 16 edges. The flags are bits
  // with initializers, so they start at 0 from any random state, and
  // synthesis warns of the start value and drops them as unread. A time limit
  // could not follow the reset, and a sequence cannot remember it.
  bit [7:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    reset_seen    <= reset_seen || reset_history == '1;
  end

  waiting_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    waiting != '1);
  ends_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    ends_ahead >= -11'sd1 && ends_ahead != 11'sd1023);
  record_or_end: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(deal_record && deal_end));

endmodule
