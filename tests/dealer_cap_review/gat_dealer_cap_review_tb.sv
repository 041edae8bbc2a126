// Directed cases of release 1.2's dealer cap on the dealer and the batch unit, with the tiles as a model.
`timescale 1ns / 1ps

module gat_dealer_cap_review_tb;

  import gat_pkg::*;

  localparam int LIMIT      = 228;            // the cap less two beats
  localparam int MAX_ERRORS = 40;

  // PORTS
  logic                   clk;
  logic                   rst_n;
  logic                   beat_valid;
  logic [IN_W-1:0]        beat_data;
  logic                   beat_take;
  logic [TILES-1:0]       src_valid;
  logic [1:0]             src_kind;
  logic [SRC_W-1:0]       src_data;
  logic [TILES-1:0]       src_beat_credit;
  logic [TILES-1:0]       src_score_credit;
  logic [TILES-1:0]       src_rec_credit;
  logic [TILES-1:0][9:0]  src_level;
  logic [TILES-1:0]       tile_idle;
  logic                   score_hold;
  logic                   deal_issuing;
  logic                   deal_record;
  logic                   deal_end;
  logic                   scores_settled;
  logic                   batch_go;
  logic                   tiles_ready;
  logic                   batch_active;
  logic [3:0]             good_edges;
  logic [3:0]             bad_edges;
  logic                   bad_beat;
  logic                   deal_error;

  gat_dealer u_dealer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_take        (beat_take),
    .src_valid        (src_valid),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit),
    .src_score_credit (src_score_credit),
    .src_rec_credit   (src_rec_credit),
    .src_level        (src_level),
    .score_hold       (score_hold),
    .deal_issuing     (deal_issuing),
    .deal_record      (deal_record),
    .deal_end         (deal_end),
    .scores_settled   (scores_settled),
    .good_edges       (good_edges),
    .bad_edges        (bad_edges),
    .bad_beat         (bad_beat),
    .error            (deal_error)
  );

  gat_batch u_batch (
    .clk            (clk),
    .rst_n          (rst_n),
    .tile_idle      (tile_idle),
    .scores_settled (scores_settled),
    .deal_record    (deal_record),
    .deal_end       (deal_end),
    .batch_go       (batch_go),
    .score_hold     (score_hold),
    .tiles_ready    (tiles_ready),
    .batch_active   (batch_active),
    .deal_issuing   (deal_issuing)
  );

  // CLOCK
  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // RUN STATE
  int     errors;
  longint cycle;
  string  scenario;
  string  test_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %s, cycle %0d: %s", scenario, cycle, message);
  endfunction

  // BEATS
  int serial;                                 // makes every source's features different

  function automatic logic [255:0] source_beat(int count);
    logic [255:0] word;
    word = '0;
    serial++;
    word[127:0] = 128'(serial);
    for (int j = 0; j < count; j++)
      word[144 + 16*j +: 16] = 16'(j * 37 % 768);
    word[242:240] = 3'(count);
    word[255:254] = KIND_RECORD;
    return word;
  endfunction

  function automatic logic [255:0] edge_beat(int count);
    logic [255:0] word;
    word = '0;
    for (int j = 0; j < count; j++)
      word[16*j +: 16] = 16'(j * 53 % 768);
    word[227:224] = 4'(count);
    word[255:254] = KIND_EDGES;
    return word;
  endfunction

  function automatic logic [255:0] end_beat();
    logic [255:0] word;
    word = '0;
    word[255:254] = KIND_END;
    return word;
  endfunction

  // INGRESS
  // The bench presents the head of its queue while present is set, and the
  // observer below pops it when the dealer takes it.
  logic [255:0] queue [$];
  bit           present;

  always_comb begin
    beat_valid = present && queue.size() > 0;
    beat_data  = queue.size() > 0 ? queue[0] : '0;
  end

  // TILE MODEL
  // Levels are set by the bench, and a beat's good edges are added to them
  // from the fifth cycle after it is dealt, as src_level of a tile shows
  // them. Credits come back one a cycle from the cycle after the beat
  // reaches the tile, unless the bench holds them.
  int  level [TILES];
  int  arriving [TILES][8];                   // edges to add, by cycle modulo 8
  int  beats_held [TILES];
  int  records_held [TILES];
  int  scores_held [TILES];
  bit  hold_beat_credit [TILES];
  bit  hold_record_credit [TILES];

  always_comb
    for (int t = 0; t < TILES; t++)
      src_level[t] = 10'(level[t]);

  // OBSERVER
  // Sampled at the falling edge, where the dealer's outputs have settled.
  typedef struct {
    longint           cycle;
    logic [TILES-1:0] tiles;
    logic [1:0]       kind;
    bit               rest;                   // the rest of a split beat
    bit               capping;
    int               estimate;               // of the first tile dealt
  } deal_t;

  deal_t  deals [$];
  bit     show;                               // +show prints every deal
  bit     taken;
  longint go_cycles [$];
  longint end_cycles [$];

  always @(negedge clk) begin
    taken = beat_valid && beat_take;
    if (rst_n && u_dealer.deal != '0) begin
      deal_t d;
      d.cycle    = cycle;
      d.tiles    = u_dealer.deal;
      d.kind     = u_dealer.deal_kind;
      d.rest     = u_dealer.second;
      d.capping  = deal_issuing;
      d.estimate = 0;
      for (int t = 0; t < TILES; t++)
        if (u_dealer.deal[t]) begin
          d.estimate = int'(u_dealer.estimate[t]);
          break;
        end
      deals.push_back(d);
      if (show)
        $display("%s: cycle %0d deal %b kind %0d rest %b capping %b estimate %0d credits %0d", scenario,
                 cycle, d.tiles, d.kind, d.rest, d.capping, d.estimate, u_dealer.beat_credits[5]);
    end
    if (rst_n && batch_go)
      go_cycles.push_back(cycle);
    if (rst_n && deal_end)
      end_cycles.push_back(cycle);
  end

  function automatic int beat_edges();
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
    end
    return edges;
  endfunction

  // DRIVER
  // Runs just after the rising edge: pops a taken beat, moves the credits
  // and adds arriving edges.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    #0.1;
    if (taken)
      void'(queue.pop_front());
    for (int t = 0; t < TILES; t++) begin
      level[t] += arriving[t][cycle % 8];
      arriving[t][cycle % 8] = 0;
      if (rst_n && src_valid[t])
        arriving[t][(cycle + 4) % 8] += beat_edges();
      src_beat_credit[t]  = 1'b0;
      src_rec_credit[t]   = 1'b0;
      src_score_credit[t] = 1'b0;
      if (rst_n) begin
        if (beats_held[t] > 0 && !hold_beat_credit[t]) begin
          src_beat_credit[t] = 1'b1;
          beats_held[t]--;
        end
        if (records_held[t] > 0 && !hold_record_credit[t]) begin
          src_rec_credit[t] = 1'b1;
          records_held[t]--;
        end
        if (scores_held[t] > 0) begin
          src_score_credit[t] = 1'b1;
          scores_held[t]--;
        end
        if (src_valid[t]) begin
          if (src_kind == KIND_SCORES)
            scores_held[t]++;
          else
            beats_held[t]++;
          if (src_kind == KIND_RECORD)
            records_held[t]++;
        end
      end
    end
  end

  // STEPS
  task automatic clocks(int count);
    repeat (count) @(posedge clk);
    #0.2;
  endtask

  // The levels given are the tiles' whole counts, so edges still on their
  // way are dropped.
  task automatic set_levels(int l0, int l1, int l2, int l3, int l4, int l5);
    foreach (arriving[t, c])
      arriving[t][c] = 0;
    level[0] = l0;
    level[1] = l1;
    level[2] = l2;
    level[3] = l3;
    level[4] = l4;
    level[5] = l5;
  endtask

  // Resets the dealer and the batch unit as the top's pipeline does, with
  // the tiles clearing (tile_idle low) for a few cycles after.
  task automatic reset_all(int length);
    rst_n = 1'b0;
    present = 1'b0;
    queue.delete();
    tile_idle = '0;
    for (int t = 0; t < TILES; t++) begin
      level[t] = 0;
      beats_held[t] = 0;
      records_held[t] = 0;
      scores_held[t] = 0;
      hold_beat_credit[t] = 1'b0;
      hold_record_credit[t] = 1'b0;
      for (int c = 0; c < 8; c++)
        arriving[t][c] = 0;
    end
    clocks(length);
    rst_n = 1'b1;
    clocks(4);
    tile_idle = '1;
    clocks(2);
    deals.delete();
    go_cycles.delete();
    end_cycles.delete();
  endtask

  // Presents beats and returns once the queue is empty, or fails after a bound.
  task automatic deal_all(int bound);
    longint start;
    present = 1'b1;
    start = cycle;
    while (queue.size() > 0 && cycle - start < bound)
      clocks(1);
    if (queue.size() > 0)
      fail($sformatf("%0d beats still waiting after %0d cycles", queue.size(), bound));
  endtask

  // The tiles follow batch_go: tile_idle falls the cycle after it.
  bit follow_go;

  always @(posedge clk) begin
    #0.15;
    if (follow_go && batch_go)
      tile_idle = '0;
  end

  function automatic deal_t last_deal();
    deal_t none;
    if (deals.size() == 0) begin
      none.tiles = '0;
      none.cycle = -1;
      return none;
    end
    return deals[$];
  endfunction

  function automatic string tiles_text(logic [TILES-1:0] tiles);
    return $sformatf("%b", tiles);
  endfunction

  // Each case ends with one line that the script reads.
  function automatic void report_case(string name, int errors_before);
    if (errors == errors_before)
      $display("CASE %s pass", name);
    else
      $display("CASE %s FAIL (%0d errors)", name, errors - errors_before);
  endfunction

  task automatic expect_deal(string what, logic [TILES-1:0] tiles, logic [1:0] kind, bit capping);
    deal_t d;
    d = last_deal();
    if (d.tiles !== tiles || d.kind !== kind || d.capping !== capping)
      fail($sformatf("%s: dealt to %b kind %0d capping %b, expected %b kind %0d capping %b",
                     what, d.tiles, d.kind, d.capping, tiles, kind, capping));
    else
      $display("%s: %s: tiles %b kind %0d at cycle %0d, capping %b, estimate %0d", scenario, what,
               d.tiles, d.kind, d.cycle, d.capping, d.estimate);
  endtask

  // SCENARIOS
  // First batch after reset: the beats dealt before its batch_go have no
  // cap, then the cap holds at the estimate of 228, as below_cap says one
  // cycle after src_level changes.
  task automatic first_batch_and_threshold();
    longint lowered;
    scenario = "threshold";
    reset_all(16);
    follow_go = 1'b1;
    set_levels(400, 400, 400, 400, 400, 0);
    clocks(6);
    queue.push_back(source_beat(6));
    queue.push_back(edge_beat(1));
    queue.push_back(edge_beat(1));
    queue.push_back(edge_beat(1));
    deal_all(20);
    if (deals.size() != 4)
      fail($sformatf("%0d deals for four beats", deals.size()));
    for (int i = 0; i < deals.size(); i++)
      $display("%s: beat %0d to %b at cycle %0d, capping %b", scenario, i, deals[i].tiles,
               deals[i].cycle, deals[i].capping);
    if (go_cycles.size() != 1)
      fail($sformatf("%0d batch_go pulses in the first batch", go_cycles.size()));
    else if (go_cycles[0] != deals[0].cycle + 2)
      fail($sformatf("batch_go at cycle %0d, two after the first record at %0d expected",
                     go_cycles[0], deals[0].cycle));
    if (deals.size() == 4 && (deals[2].capping || !deals[3].capping))
      fail("the first three beats of the first batch should be dealt without the cap and the fourth with it");
    if (u_batch.ends_ahead != -11'sd1 || !deal_issuing)
      fail($sformatf("ends_ahead %0d while the tiles issue the first batch", u_batch.ends_ahead));

    // exactly 228 is allowed, the holder at 229 is not
    set_levels(229, 229, 228, 229, 229, 229);
    clocks(6);
    queue.push_back(edge_beat(14));
    deal_all(10);
    if (deals.size() < 6 || deals[$ - 1].tiles != 6'b000100 || deals[$ - 1].kind != KIND_RECORD
        || deals[$].tiles != 6'b000100 || !deals[$].rest)
      fail("a beat of 14 edges was not split onto tile 2 at an estimate of 228");
    else
      $display("%s: record copy to tile 2 at estimate %0d, rest at cycle %0d", scenario,
               deals[$ - 1].estimate, deals[$].cycle);

    // every tile at 229: the beat waits until one tile shows 228
    set_levels(229, 229, 229, 229, 229, 229);
    clocks(6);
    queue.push_back(edge_beat(4));
    present = 1'b1;
    clocks(40);
    if (queue.size() != 1)
      fail("a beat was dealt with every estimate at 229");
    level[4] = 228;
    lowered = cycle;
    clocks(3);
    if (queue.size() != 0)
      fail("the beat still waits with tile 4 at 228");
    else if (last_deal().tiles != 6'b010000)
      fail($sformatf("dealt to %b with tile 4 alone at 228", last_deal().tiles));
    else
      $display("%s: tile 4 at 228 from cycle %0d, beat dealt at cycle %0d", scenario, lowered,
               last_deal().cycle);
  endtask

  // Beats in consecutive cycles to one tile near the cap: a tile at 222
  // that takes 7 edges in cycle n holds 229 from n+1, so the second beat
  // must not follow in n+1 to n+4, where the estimate's history holds the
  // first. In n+5 the estimate lacks the first beat and may let the second
  // go, which the threshold allows for, so the case stops there and drops
  // the beat if it still waits.
  task automatic consecutive_beats();
    int first;
    scenario = "consecutive";
    set_levels(300, 300, 300, 300, 300, 216);
    clocks(6);
    queue.push_back(source_beat(1));
    deal_all(10);
    expect_deal("source to tile 5", 6'b100000, KIND_RECORD, 1'b1);
    clocks(6);
    level[5] = 222;
    clocks(6);
    first = deals.size();
    for (int i = 0; i < 2; i++)
      queue.push_back(edge_beat(7));
    present = 1'b1;
    clocks(12);
    present = 1'b0;
    if (deals.size() == first)
      fail("the first beat was not dealt at an estimate of 222");
    else if (deals.size() == first + 2 && deals[first + 1].cycle < deals[first].cycle + 5)
      fail($sformatf("second beat dealt %0d cycles after the first at estimate %0d",
                     deals[first + 1].cycle - deals[first].cycle, deals[first + 1].estimate));
    else
      $display("%s: first beat at estimate %0d in cycle %0d, second %s", scenario, deals[first].estimate,
               deals[first].cycle, deals.size() == first + 2
               ? $sformatf("%0d cycles later", deals[first + 1].cycle - deals[first].cycle) : "still waiting");
    queue.delete();
  endtask

  // The tile's own count against the cap: a tile at 228 takes 14 edges in
  // cycle n. In n+5 the first beat has left the estimate's history and
  // src_level does not show it yet, so the estimate is 228 again and a
  // second beat can go. The tile then holds 256, and the third beat must
  // wait, as the tiles do not drain here.
  task automatic level_gap();
    int first;
    int largest;
    scenario = "level_gap";
    reset_all(16);
    follow_go = 1'b1;
    set_levels(300, 300, 300, 300, 300, 0);
    clocks(6);
    queue.push_back(source_beat(1));
    deal_all(10);
    clocks(10);
    level[5] = 228;
    clocks(6);
    first = deals.size();
    for (int i = 0; i < 3; i++)
      queue.push_back(edge_beat(14));
    present = 1'b1;
    largest = 0;
    repeat (30) begin
      clocks(1);
      if (level[5] > largest)
        largest = level[5];
    end
    for (int i = first; i < deals.size(); i++)
      $display("%s: beat to %b in cycle %0d at estimate %0d", scenario, deals[i].tiles, deals[i].cycle,
               deals[i].estimate);
    if (largest > 256)
      fail($sformatf("tile 5 holds %0d edges under a cap of 256", largest));
    else
      $display("%s: tile 5 holds at most %0d edges", scenario, largest);
  endtask

  // Uneven queues: a tile far above the cap gets nothing while capping, and
  // the end beat goes to all six whatever the queues hold.
  task automatic uneven_end();
    scenario = "uneven_end";
    set_levels(500, 100, 120, 140, 160, 180);
    clocks(6);
    for (int i = 0; i < 5; i++)
      queue.push_back(edge_beat(14));
    deal_all(20);
    for (int i = deals.size() - 10; i < deals.size(); i++)
      if (deals[i].tiles[0])
        fail($sformatf("beat dealt to tile 0 at estimate %0d while capping", deals[i].estimate));
    queue.push_back(end_beat());
    deal_all(10);
    expect_deal("end beat with tile 0 at 500", '1, KIND_END, 1'b1);
    clocks(1);
    if (deal_issuing)
      fail("deal_issuing still high after the end beat");
  endtask

  // Back-to-back batches: the next batch is dealt without the cap while the
  // tiles issue the last, also when its end beat comes before its batch_go,
  // and a batch_go in the cycle of an end beat leaves ends_ahead alone.
  task automatic back_to_back();
    int go_count;
    logic [TILES-1:0] holder;
    scenario = "back_to_back";
    set_levels(400, 400, 400, 400, 400, 400);
    clocks(6);

    // batch 1 dealt whole while the tiles issue batch 0
    queue.push_back(source_beat(6));
    queue.push_back(edge_beat(14));
    queue.push_back(end_beat());
    // batch 2 starts
    queue.push_back(source_beat(3));
    deal_all(20);
    holder = last_deal().tiles;
    foreach (deals[i])
      if (deals[i].capping && deals[i].kind != KIND_END && deals[i].cycle > end_cycles[0])
        fail($sformatf("a beat of batch 1 or 2 was dealt under the cap at cycle %0d", deals[i].cycle));
    if (u_batch.ends_ahead != 11'sd1)
      fail($sformatf("ends_ahead %0d with batch 1 ended and not started", u_batch.ends_ahead));

    // the tiles finish batch 0: batch_go starts batch 1, and batch 2 is still free
    go_count = go_cycles.size();
    tile_idle = '1;
    clocks(4);
    if (go_cycles.size() != go_count + 1)
      fail("no batch_go for batch 1");
    if (u_batch.ends_ahead != 11'sd0 || deal_issuing)
      fail($sformatf("ends_ahead %0d after batch 1 started with batch 2 open", u_batch.ends_ahead));
    queue.push_back(edge_beat(10));
    deal_all(10);
    expect_deal("batch 2 beat while the tiles issue batch 1", holder, KIND_EDGES, 1'b0);

    // end beat of batch 2 in the cycle of its batch_go: tile_idle rises in
    // cycle c-1, so batch_go is high in c, and the end beat is presented in c
    present = 1'b0;
    queue.push_back(end_beat());
    @(posedge clk);
    #0.2;
    tile_idle = '1;
    @(posedge clk);
    #0.12;
    present = 1'b1;
    clocks(3);
    if (end_cycles.size() < 3 || go_cycles.size() < go_count + 2)
      fail("end beat or batch_go of batch 2 missing");
    else if (end_cycles[$] != go_cycles[$])
      fail($sformatf("end beat at cycle %0d and batch_go at %0d, not in one cycle", end_cycles[$], go_cycles[$]));
    else
      $display("%s: end beat and batch_go of batch 2 both in cycle %0d, ends_ahead %0d", scenario,
               end_cycles[$], u_batch.ends_ahead);
    if (u_batch.ends_ahead != 11'sd0 || deal_issuing)
      fail($sformatf("ends_ahead %0d after batch 2 ended as it started", u_batch.ends_ahead));

    // batch 3 opens without the cap, and its batch_go turns the cap on
    queue.push_back(source_beat(2));
    deal_all(10);
    holder = last_deal().tiles;
    expect_deal("first record of batch 3 while the tiles issue batch 2", holder, KIND_RECORD, 1'b0);
    set_levels(400, 400, 400, 400, 400, 400);
    tile_idle = '1;
    clocks(6);
    if (!deal_issuing)
      fail("no cap once batch 3 started before its end beat");
    queue.push_back(edge_beat(3));
    present = 1'b1;
    clocks(20);
    if (queue.size() != 1)
      fail("a batch 3 beat was dealt at 400 under the cap");
    level[holder[0] ? 1 : 0] = 200;
    clocks(3);
    expect_deal("batch 3 beat once another tile drains", holder[0] ? 6'b000010 : 6'b000001,
                KIND_RECORD, 1'b1);
  endtask

  // The first batch after reset ends in the cycle of its own batch_go.
  task automatic first_end_with_go();
    scenario = "first_end_with_go";
    reset_all(16);
    follow_go = 1'b0;
    queue.push_back(source_beat(2));
    present = 1'b1;
    @(posedge clk);
    #0.2;
    while (deals.size() == 0)
      clocks(1);
    present = 1'b0;
    queue.push_back(end_beat());
    // the record was dealt in cycle r and batch_go is high in r+2
    @(posedge clk);
    #0.12;
    present = 1'b1;
    clocks(3);
    if (end_cycles.size() != 1 || go_cycles.size() != 1 || end_cycles[0] != go_cycles[0])
      fail($sformatf("end beat and batch_go not in one cycle (%0d end beats, %0d pulses)",
                     end_cycles.size(), go_cycles.size()));
    else
      $display("%s: first record at %0d, end beat and batch_go in cycle %0d, ends_ahead %0d",
               scenario, deals[0].cycle, go_cycles[0], u_batch.ends_ahead);
    if (u_batch.ends_ahead != 11'sd0)
      fail($sformatf("ends_ahead %0d", u_batch.ends_ahead));
    follow_go = 1'b1;
  endtask

  // Credits run out while capping: a tile without a beat or record credit
  // is passed over for the next lowest under the cap, the rest of a split
  // beat waits for its credit and then goes above the cap, and a holder
  // above the cap loses its stay to a record copy.
  task automatic credits_while_capped();
    scenario = "credits";
    reset_all(16);
    follow_go = 1'b1;

    // start the batch: tile 5 takes three sources and holds its beat credits
    set_levels(300, 300, 300, 300, 300, 0);
    hold_beat_credit[5] = 1'b1;
    clocks(6);
    for (int i = 0; i < 3; i++)
      queue.push_back(source_beat(1));
    deal_all(10);
    clocks(4);
    if (!deal_issuing)
      fail("batch not started");

    // source C to tile 0, then an edge beat of 14 to tile 5 on its last credit
    set_levels(100, 300, 300, 300, 300, 300);
    clocks(6);
    queue.push_back(source_beat(6));
    deal_all(10);
    expect_deal("source C", 6'b000001, KIND_RECORD, 1'b1);
    set_levels(300, 300, 300, 300, 300, 228);
    clocks(6);
    queue.push_back(edge_beat(14));
    present = 1'b1;
    clocks(3);
    expect_deal("record copy on tile 5's last beat credit", 6'b100000, KIND_RECORD, 1'b1);
    if (!u_dealer.second)
      fail("the rest of the split beat is not due");
    level[5] = 400;
    clocks(20);
    if (!u_dealer.second || last_deal().rest)
      fail("the rest was dealt without a beat credit");
    hold_beat_credit[5] = 1'b0;
    clocks(4);
    expect_deal("rest of the split beat above the cap", 6'b100000, KIND_EDGES, 1'b1);
    if (last_deal().rest)
      $display("%s: rest dealt to tile 5 at estimate %0d, above %0d", scenario, last_deal().estimate, LIMIT);
    else
      fail("the last deal is not the rest of the split beat");

    // tile 1 lowest without a beat credit: tile 2 takes the beat
    set_levels(300, 50, 200, 300, 300, 300);
    hold_beat_credit[1] = 1'b1;
    clocks(6);
    for (int i = 0; i < 4; i++)
      queue.push_back(source_beat(1));
    deal_all(20);
    expect_deal("fourth source with tile 1 out of beat credits", 6'b000010, KIND_RECORD, 1'b1);
    queue.push_back(source_beat(1));
    deal_all(20);
    expect_deal("source with tile 1 out of beat credits", 6'b000100, KIND_RECORD, 1'b1);
    hold_beat_credit[1] = 1'b0;
    clocks(6);

    // tile 1 lowest without a record credit: a source goes to tile 2, an
    // edge beat of a source that tile 1 holds stays on it
    hold_record_credit[1] = 1'b1;
    set_levels(300, 50, 300, 300, 300, 300);
    clocks(6);
    for (int i = 0; i < 64; i++)
      queue.push_back(source_beat(1));
    deal_all(200);
    clocks(6);
    if (u_dealer.record_credits[1] != 0)
      fail($sformatf("tile 1 keeps %0d record credits", u_dealer.record_credits[1]));
    queue.push_back(edge_beat(2));
    deal_all(10);
    expect_deal("edge beat of the source that tile 1 holds", 6'b000010, KIND_EDGES, 1'b1);
    queue.push_back(source_beat(1));
    present = 1'b1;
    clocks(20);
    if (queue.size() != 1)
      fail("a source was dealt with tile 1 out of record credits and the others above the cap");
    level[2] = 228;
    clocks(3);
    expect_deal("source once tile 2 shows 228", 6'b000100, KIND_RECORD, 1'b1);
    hold_record_credit[1] = 1'b0;
    clocks(70);

    // the holder within 32 edges of the lowest stays below the cap and
    // loses its stay above it
    set_levels(300, 300, 300, 300, 300, 300);
    level[4] = 200;
    clocks(6);
    queue.push_back(source_beat(6));
    deal_all(10);
    expect_deal("source E", 6'b010000, KIND_RECORD, 1'b1);
    set_levels(300, 206, 300, 300, 226, 300);
    clocks(6);
    queue.push_back(edge_beat(5));
    deal_all(10);
    expect_deal("holder at 226 with the lowest at 206 keeps the source", 6'b010000, KIND_EDGES, 1'b1);
    set_levels(300, 216, 300, 300, 236, 300);
    clocks(6);
    queue.push_back(edge_beat(5));
    deal_all(10);
    expect_deal("holder at 236 with the lowest at 216 loses it to a record copy", 6'b000010,
                KIND_RECORD, 1'b1);
  endtask

  // Core reset in mid-batch with a beat held by the cap and with the rest
  // of a split beat due: everything new starts again from the first batch.
  task automatic reset_mid_batch();
    scenario = "reset";
    reset_all(16);
    follow_go = 1'b1;
    set_levels(300, 300, 300, 300, 300, 0);
    clocks(6);
    queue.push_back(source_beat(4));
    deal_all(10);
    clocks(4);
    set_levels(300, 300, 300, 300, 300, 300);
    clocks(6);
    queue.push_back(edge_beat(5));
    present = 1'b1;
    clocks(10);
    if (!deal_issuing || queue.size() != 1 || u_dealer.below_cap != '0)
      fail("no beat held by the cap before the reset");
    rst_n = 1'b0;
    clocks(1);
    #0.3;
    if (u_dealer.below_cap != '1 || u_batch.ends_ahead != 0 || deal_issuing)
      fail($sformatf("after one reset edge below_cap %b ends_ahead %0d", u_dealer.below_cap,
                     u_batch.ends_ahead));
    reset_all(16);
    set_levels(300, 300, 300, 300, 300, 300);
    clocks(6);
    queue.push_back(source_beat(6));
    deal_all(10);
    expect_deal("first record after the reset, tiles at 300", 6'b000001, KIND_RECORD, 1'b0);

    // reset with the rest of a split beat due
    reset_all(16);
    set_levels(0, 300, 300, 300, 300, 300);
    hold_beat_credit[5] = 1'b1;
    clocks(6);
    queue.push_back(source_beat(6));
    deal_all(10);
    set_levels(300, 300, 300, 300, 300, 0);
    clocks(6);
    for (int i = 0; i < 3; i++)
      queue.push_back(source_beat(1));
    deal_all(20);
    set_levels(0, 300, 300, 300, 300, 300);
    clocks(6);
    queue.push_back(source_beat(6));
    deal_all(20);
    set_levels(300, 300, 300, 300, 300, 100);
    clocks(6);
    queue.push_back(edge_beat(12));
    present = 1'b1;
    clocks(4);
    if (!u_dealer.second)
      fail("the rest of a split beat is not due before the reset");
    reset_all(16);
    if (u_dealer.second || u_dealer.below_cap != '1 || deal_issuing)
      fail("split state or cap survived the reset");
    else
      $display("%s: rest of a split beat and cap cleared by the reset", scenario);
  endtask

  // Liveness: while every tile is above the cap the beat waits, and it
  // goes out in the cycle after the first tile drains to 228.
  task automatic drain_releases();
    longint start;
    scenario = "drain";
    reset_all(16);
    follow_go = 1'b1;
    queue.push_back(source_beat(6));
    deal_all(10);
    clocks(4);
    set_levels(300, 300, 300, 300, 300, 300);
    clocks(6);
    queue.push_back(edge_beat(14));
    present = 1'b1;
    start = cycle;
    while (queue.size() > 0 && cycle - start < 400) begin
      for (int t = 0; t < TILES; t++)
        if (level[t] > 0 && cycle - start > 100)
          level[t] -= t == 3 ? 1 : 0;
      clocks(1);
    end
    if (queue.size() > 0)
      fail("beat still waiting while tile 3 drains");
    else
      $display("%s: held %0d cycles, dealt to %b at estimate %0d with tile 3 at %0d", scenario,
               last_deal().cycle - start, deals[$ - 1].tiles, deals[$ - 1].estimate, level[3]);
  endtask

  // The choice against the tiles' own counts, with the cap off as in
  // release 1.1 (no batch_go, so ends_ahead stays 0). Tile 0 takes 14 edges
  // in cycle n and holds 114, the others 110, and a new source is presented
  // in n+offset. The choice ignores the beat of n-1 by design, so offsets
  // from 2 on should pick tile 1. At n+6 the registered comparisons come
  // from the estimate of n+5, which has dropped the beat from its history
  // while src_level does not show it yet.
  task automatic choice_gap();
    int    edge_deal;
    int    seen;                                // tile 0's estimate in the cycle before the choice
    deal_t d;
    scenario = "choice_gap";
    for (int offset = 2; offset <= 8; offset++) begin
      reset_all(16);
      tile_idle = '0;
      set_levels(99, 110, 110, 110, 110, 110);
      clocks(6);
      queue.push_back(source_beat(1));
      deal_all(10);
      clocks(8);
      queue.push_back(edge_beat(14));
      edge_deal = deals.size();
      present = 1'b1;
      while (deals.size() == edge_deal && cycle < 10000)
        clocks(1);
      present = 1'b0;
      if (last_deal().tiles != 6'b000001 || last_deal().kind != KIND_EDGES || last_deal().capping) begin
        fail($sformatf("offset %0d: the edge beat went to %b, not to tile 0 without the cap", offset,
                       last_deal().tiles));
        continue;
      end
      queue.push_back(source_beat(1));
      clocks(offset - 2);
      seen = int'(u_dealer.estimate[0]);
      clocks(1);
      present = 1'b1;
      clocks(1);
      present = 1'b0;
      d = last_deal();
      if (deals.size() != edge_deal + 2 || d.cycle != deals[edge_deal].cycle + offset)
        fail($sformatf("offset %0d: the source was not dealt in cycle n+%0d", offset, offset));
      else if (d.tiles != 6'b000010)
        fail($sformatf("source in n+%0d dealt to %b, chosen on tile 0's estimate of %0d in n+%0d, where tile 0 holds 114 and tile 1 110",
                       offset, d.tiles, seen, offset - 1));
      else
        $display("%s: source in n+%0d to tile 1, chosen on tile 0's estimate of %0d", scenario, offset, seen);
    end
  endtask

  // Beat credits run out on the one tile under the cap: the beat waits,
  // although the tiles above the cap have credits, and goes to that tile
  // once a credit returns.
  task automatic credits_under_cap();
    scenario = "credits_under_cap";
    reset_all(16);
    follow_go = 1'b1;
    set_levels(300, 300, 300, 300, 300, 0);
    clocks(6);
    queue.push_back(source_beat(1));
    deal_all(10);
    clocks(4);
    if (!deal_issuing)
      fail("batch not started");
    set_levels(300, 300, 300, 300, 300, 100);
    hold_beat_credit[5] = 1'b1;
    clocks(6);
    for (int i = 0; i < 4; i++)
      queue.push_back(edge_beat(2));
    deal_all(10);
    if (u_dealer.beat_credits[5] != 0)
      fail($sformatf("tile 5 keeps %0d beat credits after four beats", u_dealer.beat_credits[5]));
    queue.push_back(edge_beat(2));
    present = 1'b1;
    clocks(30);
    if (queue.size() != 1)
      fail($sformatf("a beat was dealt to %b with tile 5 out of credits and the rest above the cap",
                     last_deal().tiles));
    hold_beat_credit[5] = 1'b0;
    clocks(4);
    expect_deal("beat once tile 5 has a credit again", 6'b100000, KIND_EDGES, 1'b1);
  endtask

  // The cap follows batch_go to the cycle: a beat of the next batch is
  // dealt without it up to the cycle of batch_go, and the first beat after
  // that cycle waits with every tile above 228.
  task automatic cap_at_go();
    longint go;
    scenario = "cap_at_go";
    reset_all(16);
    follow_go = 1'b1;
    set_levels(300, 300, 300, 300, 300, 0);
    clocks(6);
    queue.push_back(source_beat(1));
    deal_all(10);
    clocks(4);
    queue.push_back(end_beat());
    deal_all(10);
    clocks(2);
    if (deal_issuing)
      fail("cap still on after the end beat");
    set_levels(300, 300, 300, 300, 300, 300);
    clocks(6);
    for (int i = 0; i < 40; i++)
      queue.push_back(source_beat(1));
    present = 1'b1;
    clocks(5);
    tile_idle = '1;
    while (go_cycles.size() < 2 && cycle < 20000)
      clocks(1);
    clocks(6);
    present = 1'b0;
    go = go_cycles[$];
    foreach (deals[i]) begin
      if (deals[i].kind == KIND_END)
        continue;
      if (deals[i].cycle <= go && deals[i].capping)
        fail($sformatf("beat dealt under the cap at cycle %0d, batch_go at %0d", deals[i].cycle, go));
      if (deals[i].cycle > go)
        fail($sformatf("beat dealt at cycle %0d after batch_go at %0d with every tile at 300",
                       deals[i].cycle, go));
    end
    if (last_deal().cycle != go)
      fail($sformatf("last free beat at cycle %0d, batch_go at %0d", last_deal().cycle, go));
    else
      $display("%s: last beat without the cap in the cycle of batch_go (%0d), %0d beats waiting",
               scenario, go, queue.size());
    queue.delete();
  endtask

  // MAIN
  initial begin
    errors = 0;
    cycle = 0;
    show = $test$plusargs("show");
    serial = 0;
    present = 1'b0;
    follow_go = 1'b1;
    rst_n = 1'b0;
    tile_idle = '0;
    src_beat_credit = '0;
    src_rec_credit = '0;
    src_score_credit = '0;
    foreach (level[t]) begin
      level[t] = 0;
      for (int c = 0; c < 8; c++)
        arriving[t][c] = 0;
    end

    test_name = "cap";
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "cap": begin
        int errors_before;
        errors_before = errors;
        first_batch_and_threshold();
        report_case("threshold", errors_before);
        errors_before = errors;
        consecutive_beats();
        report_case("consecutive", errors_before);
        errors_before = errors;
        uneven_end();
        report_case("uneven_end", errors_before);
        errors_before = errors;
        back_to_back();
        report_case("back_to_back", errors_before);
        errors_before = errors;
        first_end_with_go();
        report_case("first_end_with_go", errors_before);
        errors_before = errors;
        credits_while_capped();
        report_case("credits", errors_before);
        errors_before = errors;
        credits_under_cap();
        report_case("credits_under_cap", errors_before);
        errors_before = errors;
        cap_at_go();
        report_case("cap_at_go", errors_before);
        errors_before = errors;
        reset_mid_batch();
        report_case("reset", errors_before);
        errors_before = errors;
        drain_releases();
        report_case("drain", errors_before);
      end
      "level_gap": begin
        level_gap();
        report_case("level_gap", 0);
      end
      "choice_gap": begin
        choice_gap();
        report_case("choice_gap", 0);
      end
      default: fail({"unknown test ", test_name});
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
