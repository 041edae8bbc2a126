// Dealer: turns ingress beats into dealer beats for the tiles, with credits per tile.
module gat_dealer
  import gat_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,
  input  logic [IN_W-1:0]        beat_data,
  output logic                   beat_take,

  output logic [TILES-1:0]       src_valid,
  output logic [1:0]             src_kind,
  output logic [SRC_W-1:0]       src_data,
  input  logic [TILES-1:0]       src_beat_credit,
  input  logic [TILES-1:0]       src_score_credit,
  input  logic [TILES-1:0]       src_rec_credit,
  input  logic [TILES-1:0][9:0]  src_level,

  input  logic                   score_hold,
  output logic                   deal_record,
  output logic                   deal_end,
  output logic                   scores_settled,

  output logic [3:0]             good_edges,     // events of this cycle
  output logic [3:0]             bad_edges,
  output logic                   bad_beat,
  output logic                   error
);

  localparam int SLOTS        = 14;              // edges in an edge beat
  localparam int REC_SLOTS    = 6;               // edges in a record beat
  localparam int LEVEL_DELAY  = 4;               // cycles before src_level shows a beat
  localparam logic [2:0] BEAT_CREDITS   = 3'd4;
  localparam logic [6:0] RECORD_CREDITS = 7'd64;
  localparam logic [1:0] SCORE_CREDITS  = 2'd2;
  localparam logic [15:0] EMPTY_SLOT    = {TAG_EMPTY, 14'd0};

  // BEAT DECODE
  logic [1:0]  kind;
  logic        is_source;
  logic        is_edges;
  logic        is_scores;
  logic        is_end;
  logic [2:0]  source_count;
  logic [3:0]  edge_count;
  logic [3:0]  count;
  logic [15:0] slot   [SLOTS];
  logic [15:0] marked [SLOTS];
  logic [SLOTS-1:0] good;
  logic [SLOTS-1:0] bad;
  logic [3:0]  good_count;
  logic [3:0]  bad_count;
  logic        has_good;

  assign kind      = beat_data[255:254];
  assign is_source = kind == KIND_RECORD;
  assign is_edges  = kind == KIND_EDGES;
  assign is_scores = kind == KIND_SCORES;
  assign is_end    = kind == KIND_END;

  assign source_count = beat_data[242:240] > 3'd6 ? 3'd6 : beat_data[242:240];
  assign edge_count   = beat_data[227:224] > 4'd14 ? 4'd14 : beat_data[227:224];
  assign count        = is_source ? {1'b0, source_count} : edge_count;

  always_comb begin
    good_count = '0;
    bad_count  = '0;
    for (int j = 0; j < SLOTS; j++) begin
      if (!is_source)
        slot[j] = beat_data[16*j +: 16];
      else if (j < REC_SLOTS)
        slot[j] = beat_data[144 + 16*j +: 16];
      else
        slot[j] = '0;
      good[j]    = 4'(j) < count && slot[j][9:8] != 2'b11;
      bad[j]     = 4'(j) < count && slot[j][9:8] == 2'b11;
      marked[j]  = {good[j] ? TAG_EDGE : TAG_EMPTY, slot[j][13:0]};
      good_count = good_count + 4'(good[j]);
      bad_count  = bad_count + 4'(bad[j]);
    end
  end

  assign has_good = good != '0;

  // RECORD COPY AND REST
  // A record copy takes the first group of six slots that holds a good
  // edge, so that every record carries one. The slots after that group
  // follow as an edge beat when they hold a good edge.
  logic [1:0]  group;
  logic [15:0] copy_slot [REC_SLOTS];
  logic [2:0]  copy_count;
  logic [15:0] rest_slot [SLOTS];
  logic [3:0]  rest_count;
  logic        rest_good;
  logic [3:0]  after_first;
  logic [3:0]  after_second;

  assign group        = good[5:0] != '0 ? 2'd0 : good[11:6] != '0 ? 2'd1 : 2'd2;
  assign after_first  = count - 4'd6;
  assign after_second = count - 4'd12;

  always_comb begin
    for (int k = 0; k < REC_SLOTS; k++) begin
      case (group)
        2'd0:    copy_slot[k] = marked[k];
        2'd1:    copy_slot[k] = marked[6 + k];
        default: copy_slot[k] = k < 2 ? marked[12 + k] : EMPTY_SLOT;
      endcase
    end
    for (int k = 0; k < SLOTS; k++) begin
      if (group == 2'd0 && k < SLOTS - 6)
        rest_slot[k] = marked[6 + k];
      else if (group == 2'd1 && k < SLOTS - 12)
        rest_slot[k] = marked[12 + k];
      else
        rest_slot[k] = EMPTY_SLOT;
    end
    case (group)
      2'd0: begin
        copy_count = count > 4'd6 ? 3'd6 : count[2:0];
        rest_count = after_first;
        rest_good  = good[13:6] != '0;
      end
      2'd1: begin
        copy_count = after_first > 4'd6 ? 3'd6 : after_first[2:0];
        rest_count = after_second;
        rest_good  = good[13:12] != '0;
      end
      default: begin
        copy_count = after_second[2:0];
        rest_count = '0;
        rest_good  = 1'b0;
      end
    endcase
  end

  // CREDITS
  logic [TILES-1:0][2:0] beat_credits;
  logic [TILES-1:0][6:0] record_credits;
  logic [TILES-1:0][1:0] score_credits;
  logic [TILES-1:0]      beat_ok;
  logic [TILES-1:0]      record_ok;
  logic [TILES-1:0]      score_ok;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      beat_ok[t]   = beat_credits[t] != '0;
      record_ok[t] = record_credits[t] != '0;
      score_ok[t]  = score_credits[t] != '0;
    end
  end

  // SOURCE STATE
  logic             source_valid;                // a source beat since reset
  logic             source_seen;                 // a source beat in this batch
  logic [TILES-1:0] holds;                       // the tile's last record is the source
  logic [TILES-1:0] last_tile;                   // one-hot, zero when none
  logic             second;                      // the rest of a split beat is due
  logic [TILES-1:0] second_tile;
  logic             parity;
  logic [127:0]     source_features;
  logic [15:0]      source_score;

  // QUEUED-EDGE ESTIMATE
  logic [TILES-1:0][TILES-1:0] beaten;
  logic [TILES-1:0][TILES-1:0] near;

  // TILE CHOICE
  logic [TILES-1:0] need_record;
  logic [TILES-1:0] choice;
  logic             chosen;
  logic             copy;
  logic             split;

  assign need_record = is_source ? '1 : ~holds;

  gat_dealer_choice u_choice (
    .beaten       (beaten),
    .near         (near),
    .beat_ok      (beat_ok),
    .record_ok    (record_ok),
    .need_record  (need_record),
    .stay_allowed (is_edges),
    .stay         (last_tile),
    .choice       (choice)
  );

  assign chosen = choice != '0;
  assign copy   = (choice & ~holds) != '0;
  assign split  = copy && rest_good;

  // DEAL
  logic [2:0]       score_tile;
  logic             score_bad;
  logic [TILES-1:0] score_onehot;
  logic [TILES-1:0] deal;
  logic [1:0]       deal_kind;
  logic [SRC_W-1:0] deal_data;
  logic             take;
  logic             enter_second;
  logic             no_source;

  assign score_tile = beat_data[130:128];
  assign score_bad  = score_tile > 3'(TILES - 1) || source_seen;
  assign no_source  = is_edges && !source_valid;

  always_comb begin
    for (int t = 0; t < TILES; t++)
      score_onehot[t] = score_tile == 3'(t);
  end

  always_comb begin
    deal         = '0;
    deal_kind    = KIND_EDGES;
    take         = 1'b0;
    enter_second = 1'b0;
    if (second) begin
      deal = second_tile & beat_ok;
      take = deal != '0;
    end else begin
      case (kind)
        KIND_RECORD: begin
          deal      = has_good ? choice : '0;
          deal_kind = KIND_RECORD;
          take      = !has_good || chosen;
        end
        KIND_EDGES: begin
          if (no_source || !has_good) begin
            take = 1'b1;
          end else begin
            deal         = choice;
            deal_kind    = copy ? KIND_RECORD : KIND_EDGES;
            take         = chosen && !split;
            enter_second = chosen && split;
          end
        end
        KIND_SCORES: begin
          deal_kind = KIND_SCORES;
          if (score_bad)
            take = 1'b1;
          else if (!score_hold && (score_onehot & score_ok) != '0) begin
            deal = score_onehot;
            take = 1'b1;
          end
        end
        default: begin
          deal_kind = KIND_END;
          if (&beat_ok) begin
            deal = '1;
            take = 1'b1;
          end
        end
      endcase
    end
    if (!beat_valid) begin
      deal         = '0;
      take         = 1'b0;
      enter_second = 1'b0;
    end
  end

  assign beat_take = take;

  // DEALER BEAT
  always_comb begin
    deal_data = '0;
    if (second) begin
      for (int k = 0; k < SLOTS; k++)
        deal_data[16*k +: 16] = rest_slot[k];
      deal_data[227:224] = rest_count;
    end else begin
      case (kind)
        KIND_RECORD: begin
          deal_data[127:0]   = beat_data[127:0];
          deal_data[143:128] = beat_data[143:128];
          for (int k = 0; k < REC_SLOTS; k++)
            deal_data[144 + 16*k +: 16] = marked[k];
          deal_data[242:240] = source_count;
        end
        KIND_EDGES: begin
          if (copy) begin
            deal_data[127:0]   = source_features;
            deal_data[143:128] = source_score;
            for (int k = 0; k < REC_SLOTS; k++)
              deal_data[144 + 16*k +: 16] = copy_slot[k];
            deal_data[242:240] = copy_count;
          end else begin
            for (int k = 0; k < SLOTS; k++)
              deal_data[16*k +: 16] = marked[k];
            deal_data[227:224] = edge_count;
          end
        end
        KIND_SCORES: begin
          deal_data[127:0]   = beat_data[127:0];
          deal_data[131:128] = beat_data[134:131];
          deal_data[132]     = parity;
        end
        default: begin
          deal_data = '0;
        end
      endcase
    end
  end

  // The bus register is enabled by the ingress valid alone, to keep the
  // tile choice out of the clock gate's enable path.
  logic bus_clk;

  gat_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    src_kind <= deal_kind;
    src_data <= deal_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      src_valid <= '0;
    else
      src_valid <= deal;
  end

  // CREDIT COUNTERS
  logic uses_beat;
  logic uses_record;
  logic uses_score;

  assign uses_beat   = deal_kind != KIND_SCORES;
  assign uses_record = deal_kind == KIND_RECORD;
  assign uses_score  = deal_kind == KIND_SCORES;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int t = 0; t < TILES; t++) begin
        beat_credits[t]   <= BEAT_CREDITS;
        record_credits[t] <= RECORD_CREDITS;
        score_credits[t]  <= SCORE_CREDITS;
      end
    end else begin
      for (int t = 0; t < TILES; t++) begin
        beat_credits[t]   <= beat_credits[t] + 3'(src_beat_credit[t])
                             - 3'(deal[t] && uses_beat);
        record_credits[t] <= record_credits[t] + 7'(src_rec_credit[t])
                             - 7'(deal[t] && uses_record);
        score_credits[t]  <= score_credits[t] + 2'(src_score_credit[t])
                             - 2'(deal[t] && uses_score);
      end
    end
  end

  always_comb begin
    scores_settled = 1'b1;
    for (int t = 0; t < TILES; t++)
      if (score_credits[t] != SCORE_CREDITS)
        scores_settled = 1'b0;
  end

  // SOURCE STATE UPDATE
  logic take_source;
  logic dealt_end;
  logic dealt_first;

  assign take_source = take && !second && is_source;
  assign dealt_end   = deal != '0 && !second && is_end;
  assign dealt_first = deal != '0 && !second && (is_source || is_edges);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_seen  <= 1'b0;
      holds        <= '0;
      last_tile    <= '0;
      second       <= 1'b0;
      second_tile  <= '0;
      parity       <= 1'b0;
    end else begin
      if (take_source) begin
        source_valid <= 1'b1;
        source_seen  <= 1'b1;
        holds        <= deal;
        last_tile    <= deal;
      end else if (dealt_first) begin
        holds     <= holds | deal;
        last_tile <= deal;
      end else if (dealt_end) begin
        source_seen <= 1'b0;
        holds       <= '0;
        last_tile   <= '0;
        parity      <= !parity;
      end
      if (enter_second) begin
        second      <= 1'b1;
        second_tile <= choice;
      end else if (second && take) begin
        second <= 1'b0;
      end
    end
  end

  logic source_clk;

  gat_clock_gate u_source_gate (
    .clk         (clk),
    .enable      (take_source),
    .test_enable (scan_en),
    .gclk        (source_clk)
  );

  always_ff @(posedge source_clk) begin
    source_features <= beat_data[127:0];
    source_score    <= beat_data[143:128];
  end

  // ESTIMATE UPDATE
  // The estimate is the tile's src_level plus the good edges dealt to it in
  // the last LEVEL_DELAY cycles, which src_level does not show yet. Only
  // its comparisons are registered, so the choice ignores the beat dealt in
  // the cycle before.
  logic [TILES-1:0][9:0]  level_q;
  logic [TILES-1:0][3:0]  history [LEVEL_DELAY];
  logic [TILES-1:0][10:0] estimate;
  logic [TILES-1:0][TILES-1:0] beaten_next;
  logic [TILES-1:0][TILES-1:0] near_next;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      estimate[t] = 11'(level_q[t]);
      for (int d = 0; d < LEVEL_DELAY; d++)
        estimate[t] = estimate[t] + 11'(history[d][t]);
    end
    for (int t = 0; t < TILES; t++) begin
      for (int u = 0; u < TILES; u++) begin
        beaten_next[t][u] = u < t && estimate[u] <= estimate[t];
        near_next[t][u]   = {1'b0, estimate[t]} <= {1'b0, estimate[u]} + 12'd32;
      end
    end
  end

  // A pair's two beaten bits are complements, so only the one with u < t
  // is kept. The diagonal is constant and has no flop.
  localparam int PAIRS = TILES * (TILES - 1) / 2;

  logic [PAIRS-1:0]           lower_q;
  logic [TILES*(TILES-1)-1:0] near_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_q <= '1;
      near_q  <= '1;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        for (int u = 0; u < TILES; u++) begin
          if (u < t)
            lower_q[t*(t-1)/2 + u] <= beaten_next[t][u];
          if (u != t)
            near_q[t*(TILES-1) + (u < t ? u : u - 1)] <= near_next[t][u];
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      for (int u = 0; u < TILES; u++) begin
        if (u < t)
          beaten[t][u] = lower_q[t*(t-1)/2 + u];
        else if (u > t)
          beaten[t][u] = !lower_q[u*(u-1)/2 + t];
        else
          beaten[t][u] = 1'b0;
        if (u != t)
          near[t][u] = near_q[t*(TILES-1) + (u < t ? u : u - 1)];
        else
          near[t][u] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      for (int d = 0; d < LEVEL_DELAY; d++)
        history[d] <= '0;
    end else begin
      level_q <= src_level;
      for (int t = 0; t < TILES; t++)
        history[0][t] <= dealt_first && deal[t] ? good_count : 4'd0;
      for (int d = 1; d < LEVEL_DELAY; d++)
        history[d] <= history[d - 1];
    end
  end

  // EVENTS
  logic counts_edges;

  assign counts_edges = take && (is_source || (is_edges && source_valid));
  assign good_edges   = counts_edges ? good_count : 4'd0;
  assign bad_edges    = counts_edges ? bad_count : 4'd0;
  assign bad_beat     = take && (no_source || (is_scores && score_bad));
  assign error        = take && ((is_scores && score_bad) || (counts_edges && bad_count != 4'd0));
  assign deal_record  = deal != '0 && deal_kind == KIND_RECORD;
  assign deal_end     = dealt_end;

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

  logic [TILES-1:0] credit_fault;

  always_comb begin
    for (int t = 0; t < TILES; t++)
      credit_fault[t] = beat_credits[t] > BEAT_CREDITS || record_credits[t] > RECORD_CREDITS
                        || score_credits[t] > SCORE_CREDITS;
  end

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credit_fault == '0);
  one_tile_or_all: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (deal & (deal - 1'b1)) == '0 || (deal == '1 && deal_kind == KIND_END));
  record_has_edge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !deal_record || deal_data[15+144] == 1'b0 || deal_data[15+160] == 1'b0 || deal_data[15+176] == 1'b0
                    || deal_data[15+192] == 1'b0 || deal_data[15+208] == 1'b0 || deal_data[15+224] == 1'b0);
  take_needs_beat: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !beat_take || beat_valid);

endmodule
