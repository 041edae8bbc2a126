--- a/rtl/gat_batch.sv
+++ b/rtl/gat_batch.sv
@@ -12,7 +12,8 @@
   output logic             batch_go,
   output logic             score_hold,       // hold score beats of the ingress batch
   output logic             tiles_ready,      // every tile has shown tile_idle since reset
-  output logic             batch_active
+  output logic             batch_active,
+  output logic             deal_issuing      // the dealer deals the batch that the tiles issue
 );
 
   // TILE STATE
@@ -69,7 +70,8 @@
     end
   end
 
-  assign score_hold = ends_seen == 2'd2 && ends_ahead > 11'sd0;
+  assign score_hold   = ends_seen == 2'd2 && ends_ahead > 11'sd0;
+  assign deal_issuing = ends_ahead == -11'sd1;
 
   // BOUNDARY
   always_ff @(posedge clk) begin
--- a/rtl/gat_dealer.sv
+++ b/rtl/gat_dealer.sv
@@ -19,6 +19,7 @@
   input  logic [TILES-1:0][9:0]  src_level,
 
   input  logic                   score_hold,
+  input  logic                   deal_issuing,   // the tiles issue the batch being dealt
   output logic                   deal_record,
   output logic                   deal_end,
   output logic                   scores_settled,
@@ -32,6 +33,7 @@
   localparam int SLOTS        = 14;              // edges in an edge beat
   localparam int REC_SLOTS    = 6;               // edges in a record beat
   localparam int LEVEL_DELAY  = 4;               // cycles before src_level shows a beat
+  localparam int CAP          = 256;             // queued edges while dealing the issuing batch
   localparam logic [2:0] BEAT_CREDITS   = 3'd4;
   localparam logic [6:0] RECORD_CREDITS = 7'd64;
   localparam logic [1:0] SCORE_CREDITS  = 2'd2;
@@ -176,10 +178,19 @@
 
   assign need_record = is_source ? '1 : ~holds;
 
+  // QUEUE CAP
+  // The cap applies only while the tiles issue the batch being dealt, so
+  // every queued edge can drain. The rest of a split beat and the end beat
+  // do not take the choice and never wait on it.
+  logic [TILES-1:0] below_cap;                   // estimate at most CAP less two beats
+  logic [TILES-1:0] deal_ok;
+
+  assign deal_ok = deal_issuing ? beat_ok & below_cap : beat_ok;
+
   gat_dealer_choice u_choice (
     .beaten       (beaten),
     .near         (near),
-    .beat_ok      (beat_ok),
+    .beat_ok      (deal_ok),
     .record_ok    (record_ok),
     .need_record  (need_record),
     .stay_allowed (is_edges),
@@ -497,6 +508,33 @@
     end
   end
 
+  // CAP UPDATE
+  // below_cap holds the comparison of this cycle's estimate. The next
+  // estimate is compared both with and without this cycle's beat, and the
+  // deal picks one at the flop, because the deal settles late in the cycle.
+  logic [TILES-1:0][10:0] next_held;             // next estimate less this cycle's beat
+  logic [TILES-1:0]       room_without;
+  logic [TILES-1:0]       room_with;
+
+  always_comb begin
+    for (int t = 0; t < TILES; t++) begin
+      next_held[t] = 11'(src_level[t]);
+      for (int d = 0; d < LEVEL_DELAY - 1; d++)
+        next_held[t] = next_held[t] + 11'(history[d][t]);
+      // two beats of room, as the estimate can lack the beat of five cycles before
+      room_without[t] = next_held[t] <= 11'(CAP - 2 * SLOTS);
+      room_with[t]    = next_held[t] + 11'(good_count) <= 11'(CAP - 2 * SLOTS);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      below_cap <= '1;
+    else
+      for (int t = 0; t < TILES; t++)
+        below_cap[t] <= dealt_first && deal[t] ? room_with[t] : room_without[t];
+  end
+
   // EVENTS
   logic counts_edges;
 
--- a/rtl/gat_top.sv
+++ b/rtl/gat_top.sv
@@ -116,6 +116,7 @@
   logic [IN_W-1:0] beat_data;
   logic            beat_take;
   logic            score_hold;
+  logic            deal_issuing;
   logic            deal_record;
   logic            deal_end;
   logic            scores_settled;
@@ -151,6 +152,7 @@
     .src_rec_credit   (src_rec_credit),
     .src_level        (src_level),
     .score_hold       (score_hold),
+    .deal_issuing     (deal_issuing),
     .deal_record      (deal_record),
     .deal_end         (deal_end),
     .scores_settled   (scores_settled),
@@ -173,7 +175,8 @@
     .batch_go       (batch_go),
     .score_hold     (score_hold),
     .tiles_ready    (tiles_ready),
-    .batch_active   (batch_active)
+    .batch_active   (batch_active),
+    .deal_issuing   (deal_issuing)
   );
 
   // CROSSBAR
