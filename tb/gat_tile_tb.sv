// Self-checking testbench of one tile, which plays the dealer, crossbar, egress and batch control.
`timescale 1ns / 1ps

module gat_tile_tb;

  // SIZES AND LIMITS
  localparam int LANES          = gat_pkg::SIZE_LANES;
  localparam int PAYLOAD_W      = 16 * LANES + 29;
  localparam int END_BIT        = 16 * LANES + 27;
  localparam int TILE           = 2;                    // index of the tile under test
  localparam int TILES          = 6;
  localparam int ROWS           = 128;
  localparam int MAX_LINES      = 8192;
  localparam int MAX_BATCHES    = 16;
  localparam int RESET_CYCLES   = 16;                   // minimum reset length
  localparam int CLEAR_CYCLES   = 128;
  localparam int RESET_GRACE    = 5;                    // tile reset pipeline, unit stage and port register
  localparam int BEAT_CREDITS   = 4;
  localparam int SCORE_CREDITS  = 2;
  localparam int RECORD_CREDITS = 64;
  localparam int INPUT_CREDITS  = 8;
  localparam int RESULT_CREDITS = 4;
  localparam int LEVEL_LAG      = 8;                    // cycles allowed for src_level to follow
  localparam int STALL_LIMIT    = 4000;
  localparam int CYCLE_LIMIT    = 60000;
  localparam int MAX_ERRORS     = 12;
  localparam int WANT_DEPTH     = 2048;
  localparam int INJECT_DEPTH   = 2048;
  localparam int DUE_DEPTH      = 16;
  localparam int SCHED_DEPTH    = 8;

  // REQUEST OUTCOMES
  localparam int NONE    = 0;
  localparam int GRANTED = 1;
  localparam int LOST    = 2;
  localparam int RULE    = 3;                           // refused with a lost request before it

  // CASE OPERATIONS
  localparam logic [7:0] OP_BATCH  = 8'h10;
  localparam logic [7:0] OP_DEAL   = 8'h11;
  localparam logic [7:0] OP_CFG    = 8'h12;
  localparam logic [7:0] OP_RESET  = 8'h13;
  localparam logic [7:0] OP_INJECT = 8'h14;
  localparam logic [7:0] OP_EXPECT = 8'h15;
  localparam logic [7:0] OP_DRAIN  = 8'h16;
  localparam logic [7:0] OP_EOF    = 8'hff;

  // PORTS
  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  src_valid;
  logic [1:0]            src_kind;
  logic [242:0]          src_data;
  logic                  src_beat_credit;
  logic                  src_score_credit;
  logic                  src_rec_credit;
  logic [9:0]            src_level;
  logic                  xbar_req_valid;
  logic [2:0]            xbar_req_dest;
  logic [PAYLOAD_W-1:0]  xbar_req_data;
  logic                  xbar_grant;
  logic                  xbar_in_valid;
  logic [PAYLOAD_W-1:0]  xbar_in_data;
  logic                  xbar_in_credit;
  logic                  res_valid;
  logic [16*LANES-1:0]   res_data;
  logic                  res_credit;
  logic                  tile_idle;
  logic                  batch_go;
  logic                  cfg_valid;
  logic [4:0]            cfg_addr;
  logic [31:0]           cfg_data;
  logic                  scan_en;
  logic [3:0]            scan_in;
  logic [3:0]            scan_out;

  gat_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .src_valid        (src_valid),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit),
    .src_score_credit (src_score_credit),
    .src_rec_credit   (src_rec_credit),
    .src_level        (src_level),
    .xbar_req_valid   (xbar_req_valid),
    .xbar_req_dest    (xbar_req_dest),
    .xbar_req_data    (xbar_req_data),
    .xbar_grant       (xbar_grant),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_data     (xbar_in_data),
    .xbar_in_credit   (xbar_in_credit),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .res_credit       (res_credit),
    .tile_idle        (tile_idle),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // CLOCK
  real period_ns = 0.909;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // CASE DATA
  logic [263:0]          case_mem [MAX_LINES];
  int                    deal_line [$];
  logic [PAYLOAD_W-1:0]  inject_mem [TILES][INJECT_DEPTH];   // deliveries from the other tiles
  int                    inject_tag [TILES][INJECT_DEPTH];    // and their batches
  int                    inject_head [TILES];
  int                    inject_count [TILES];
  logic [255:0]          expect_q [$];
  int                    expect_batch [$];
  int                    batch_parity [MAX_BATCHES];
  bit                    batch_checked [MAX_BATCHES];
  int                    batches;

  // TEST SETTINGS
  string test_name;
  int    seed;
  int    refuse_pct;                  // own requests to other tiles lost to other inputs
  int    deal_pct;                    // dealer offers a beat
  int    offer_pct;                   // another tile offers a delivery
  int    result_pct;                  // egress grants a result credit
  int    return_min;                  // delay of credits from other tiles
  int    return_max;
  int    starve_tile;
  int    starve_cycles;
  int    reset_jitter;
  bit    want_figure;
  bit    first_cycle_access;
  bit    trace;                       // print every request

  // BENCH STATE
  int    cycle;
  int    errors;
  int    last_progress;
  int    reset_left;
  int    reset_age;
  bit    clearing;
  bit    just_cleared;                // first cycle in which the top may send after a reset
  int    since_release;

  int    deal_pos;
  int    deal_batch;
  int    reset_wait;
  bit    reset_armed;
  int    beat_credits;
  int    score_credits;
  int    record_credits;
  logic [16*LANES+15:0] last_record;
  bit    dealt_start [MAX_BATCHES];   // a record or end beat was dealt
  bit    end_dealt [MAX_BATCHES];

  logic [PAYLOAD_W-1:0] want_mem [2*TILES][WANT_DEPTH];   // dealt edges by batch parity and tile
  int    want_head [2*TILES];
  int    want_count [2*TILES];
  int    last_go;                     // batch of the last batch_go, or the one before the first
  int    active;                      // batch being issued and swept, or -1
  bit    issuing;                     // between batch_go and the sixth end marker granted
  bit    end_granted [TILES];
  int    go_cycle;
  int    rows_done;
  bit    results_done [MAX_BATCHES];
  bit    at_go_pending;
  logic [4:0]  at_go_addr;
  logic [31:0] at_go_data;

  int    out_credits [TILES];
  int    due_mem [TILES][DUE_DEPTH];                      // cycles at which credits come back
  int    due_head [TILES];
  int    due_count [TILES];
  bit    prev_valid;                  // request of the last cycle and its outcome
  logic [2:0] prev_dest;
  logic [PAYLOAD_W-1:0] prev_data;
  bit    prev_end;
  int    prev_outcome;
  bit    sched_used [SCHED_DEPTH];    // replays and pauses the tile owes
  int    sched_cycle [SCHED_DEPTH];
  bit    sched_present [SCHED_DEPTH];
  logic [2:0] sched_dest [SCHED_DEPTH];
  logic [PAYLOAD_W-1:0] sched_data [SCHED_DEPTH];
  int    dealt_total [2*TILES];       // edges dealt and edges presented once, per batch and tile
  int    presented [2*TILES];
  bit    grant_next;
  bit    stage1_valid;
  logic [PAYLOAD_W-1:0] stage1_data;
  bit    stage2_valid;
  logic [PAYLOAD_W-1:0] stage2_data;
  int    rr_next;
  int    starve_until;
  int    last_score_deal;
  int    idle_run;
  int    result_credits;

  int    good_dealt;
  int    empty_dealt;
  int    ends_dealt;                  // end beats dealt, and those whose entry has left the queue
  int    ends_left;
  int    granted_edges;
  int    good_history [LEVEL_LAG];
  int    granted_history [LEVEL_LAG];

  int    rows_checked;
  int    refusals;
  int    starved_refusals;
  int    lost_requests;
  int    pair_refusals;
  int    edges_total;
  int    delivered;
  int    delivered_at_last;
  int    first_delivery;
  int    last_delivery;
  bit    figure_done;

  // HELPERS
  function automatic void fail(string text);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [15:0] order_key(logic [15:0] bits);
    return bits[15] ? ~bits : (bits ^ 16'h8000);
  endfunction

  function automatic bit lane_ok(logic [15:0] lo, logic [15:0] hi, logic [15:0] value);
    if (lo == hi)
      return value == lo;
    if (value[14:7] == 8'hff && value[6:0] != 0)
      return 1'b0;
    if (value[14:7] == 8'h00 && value[6:0] != 0)
      return 1'b0;
    return order_key(lo) <= order_key(value) && order_key(value) <= order_key(hi);
  endfunction

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  function automatic int between(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [PAYLOAD_W-1:0] want_front(int batch, int dest);
    int q;
    q = (batch & 1) * TILES + dest;
    return want_mem[q][want_head[q]];
  endfunction

  // LOAD THE CASE
  task automatic load_case();
    string path;
    int    batch;
    bit    ended;
    path = $sformatf("tests/cases/tile_%s.hex", test_name);
    for (int i = 0; i < MAX_LINES; i++)
      case_mem[i] = {8'hff, 256'd0};
    $readmemh(path, case_mem);
    batch = -1;
    ended = 1'b0;
    for (int i = 0; i < MAX_LINES; i++) begin
      logic [7:0] op;
      op = case_mem[i][263:256];
      if (op == OP_EOF) begin
        ended = i > 0;
        break;
      end
      case (op)
        OP_BATCH: begin
          batch++;
          batch_parity[batch] = int'(case_mem[i][0]);
          batch_checked[batch] = case_mem[i][1];
          deal_line.push_back(i);
        end
        OP_DEAL, OP_CFG, OP_RESET, OP_DRAIN:
          deal_line.push_back(i);
        OP_INJECT: begin
          int t;
          t = int'(case_mem[i][159:157]);
          if (inject_count[t] == INJECT_DEPTH) begin
            $display("ERROR: more than %0d deliveries from tile %0d", INJECT_DEPTH, t);
            errors++;
          end else begin
            inject_mem[t][inject_count[t]] = case_mem[i][PAYLOAD_W-1:0];
            inject_tag[t][inject_count[t]] = batch;
            inject_count[t]++;
          end
        end
        OP_EXPECT: begin
          expect_q.push_back(case_mem[i][255:0]);
          expect_batch.push_back(batch);
        end
        default: begin
          $display("ERROR: %s line %0d has an unknown operation %02x", path, i, op);
          errors++;
        end
      endcase
    end
    batches = batch + 1;
    if (!ended || batches == 0 || deal_line.size() == 0) begin
      $display("ERROR: no complete case in %s", path);
      errors++;
    end
  endtask

  task automatic choose_settings();
    refuse_pct = 20;
    deal_pct = 90;
    offer_pct = 80;
    result_pct = 70;
    return_min = 1;
    return_max = 8;
    starve_tile = -1;
    starve_cycles = 0;
    reset_jitter = 0;
    want_figure = 1'b0;
    first_cycle_access = 1'b0;
    case (test_name)
      "workload": begin
        refuse_pct = 0;
        deal_pct = 100;
        offer_pct = 100;
        result_pct = 100;
        return_max = 3;
        want_figure = 1'b1;
      end
      "collide": begin
        refuse_pct = 10;
        deal_pct = 100;
        offer_pct = 50;
        result_pct = 80;
      end
      "exact": begin
        refuse_pct = 0;
        deal_pct = 100;
        offer_pct = 100;
        result_pct = 100;
      end
      "powerlaw": begin
        refuse_pct = 30;
        deal_pct = 80;
        offer_pct = 70;
        result_pct = 60;
        return_max = 20;
      end
      "specials": begin
        refuse_pct = 10;
      end
      "starve": begin
        deal_pct = 100;
        offer_pct = 60;
        return_min = 2;
        return_max = 10;
        starve_tile = 4;
        starve_cycles = 300;
      end
      "backtoback": begin
        result_pct = 50;
      end
      "reset_mid": begin
        first_cycle_access = 1'b1;
      end
      "reset_min": begin
        reset_jitter = 200;
        first_cycle_access = 1'b1;
      end
      "random": begin
        refuse_pct = between(0, 60);
        deal_pct = between(30, 100);
        offer_pct = between(20, 100);
        result_pct = between(10, 100);
        return_max = between(1, 30);
      end
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
      end
    endcase
    $display("test %s seed %0d: refuse %0d%%, deal %0d%%, offer %0d%%, result %0d%%, credit return %0d to %0d",
             test_name, seed, refuse_pct, deal_pct, offer_pct, result_pct, return_min, return_max);
  endtask

  // RESET OF THE BENCH STATE
  task automatic clear_state();
    beat_credits = BEAT_CREDITS;
    score_credits = SCORE_CREDITS;
    record_credits = RECORD_CREDITS;
    for (int q = 0; q < 2 * TILES; q++) begin
      want_head[q] = 0;
      want_count[q] = 0;
    end
    for (int d = 0; d < TILES; d++) begin
      out_credits[d] = INPUT_CREDITS;
      due_head[d] = 0;
      due_count[d] = 0;
      end_granted[d] = 1'b0;
    end
    active = -1;
    issuing = 1'b0;
    rows_done = 0;
    at_go_pending = 1'b0;
    prev_valid = 1'b0;
    prev_end = 1'b0;
    prev_outcome = NONE;
    for (int i = 0; i < SCHED_DEPTH; i++)
      sched_used[i] = 1'b0;
    for (int q = 0; q < 2 * TILES; q++) begin
      dealt_total[q] = 0;
      presented[q] = 0;
    end
    grant_next = 1'b0;
    stage1_valid = 1'b0;
    stage2_valid = 1'b0;
    result_credits = 0;
    starve_until = 0;
    last_score_deal = 0;
    idle_run = 0;
    good_dealt = 0;
    empty_dealt = 0;
    ends_dealt = 0;
    ends_left = 0;
    granted_edges = 0;
    for (int i = 0; i < LEVEL_LAG; i++) begin
      good_history[i] = 0;
      granted_history[i] = 0;
    end
    clearing = 1'b1;
    since_release = 0;
  endtask

  // Drops everything of the batches up to the one being dealt, which the reset cuts.
  task automatic cut_batches(int upto);
    for (int d = 0; d < TILES; d++)
      while (inject_count[d] != 0 && inject_tag[d][inject_head[d]] <= upto) begin
        inject_head[d]++;
        inject_count[d]--;
      end
    while (expect_batch.size() != 0 && expect_batch[0] <= upto) begin
      if (batch_checked[expect_batch[0]]) begin
        fail($sformatf("reset cut batch %0d, whose results were to be checked", expect_batch[0]));
        batch_checked[expect_batch[0]] = 1'b0;
      end
      void'(expect_q.pop_front());
      void'(expect_batch.pop_front());
    end
    while (deal_pos < deal_line.size() && case_mem[deal_line[deal_pos]][263:256] != OP_BATCH)
      deal_pos++;
    last_go = upto;
  endtask

  // INPUTS AT REST
  task automatic drive_idle();
    src_valid = 1'b0;
    src_kind = 2'($urandom);
    src_data = 243'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    xbar_grant = 1'b0;
    xbar_in_valid = 1'b0;
    xbar_in_data = PAYLOAD_W'({$urandom, $urandom, $urandom, $urandom, $urandom});
    res_credit = 1'b0;
    batch_go = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = 5'($urandom);
    cfg_data = $urandom;
    scan_en = 1'b0;
    scan_in = 4'd0;
  endtask

  // RESULTS
  task automatic check_result();
    logic [255:0] bounds;
    if (result_credits == 0)
      fail("result beat without a result credit");
    else
      result_credits--;
    if (active < 0 || rows_done >= ROWS) begin
      fail("result beat outside a batch sweep");
      return;
    end
    if (expect_batch.size() != 0 && expect_batch[0] == active) begin
      bounds = expect_q.pop_front();
      void'(expect_batch.pop_front());
      for (int lane = 0; lane < LANES; lane++) begin
        logic [15:0] lo;
        logic [15:0] hi;
        logic [15:0] value;
        lo = bounds[16*lane +: 16];
        hi = bounds[128 + 16*lane +: 16];
        value = res_data[16*lane +: 16];
        if (lane == 0)
          rows_checked++;
        if (!lane_ok(lo, hi, value))
          fail($sformatf("batch %0d row %0d lane %0d: result %04x, accepted %04x to %04x",
                         active, rows_done, lane, value, lo, hi));
      end
    end else if (batch_checked[active])
      fail($sformatf("batch %0d row %0d has no expected result", active, rows_done));
    rows_done++;
    if (rows_done == ROWS) begin
      results_done[active] = 1'b1;
      if (want_figure && !figure_done)
        report_figure();
    end
  endtask

  // Edge-slices taken at xbar_in over the edge phase of the first batch.
  task automatic report_figure();
    int span;
    int rate;
    span = last_delivery - first_delivery + 1;
    rate = span > 0 ? delivered_at_last * 1000 / span : 0;
    $display("FIGURE edges_per_kcycle %0d", rate);
    $display("edge phase of batch %0d: %0d deliveries in %0d cycles", active, delivered_at_last, span);
    if (rate < 1000)
      fail($sformatf("edge rate %0d per 1000 cycles, below one edge-slice a cycle", rate));
    figure_done = 1'b1;
  endtask

  // CROSSBAR: OWN REQUESTS
  // Checks the request of this cycle against the dealt order and the replay rules, and
  // returns whether the crossbar's refused-pair rule refuses it.
  task automatic take_request(output bit legal, output bit rule, output bit self_request);
    int dest;
    int q;
    logic [PAYLOAD_W-1:0] want;
    legal = 1'b0;
    rule = 1'b0;
    self_request = 1'b0;

    // replays and pauses due in this cycle
    for (int i = 0; i < SCHED_DEPTH; i++)
      if (sched_used[i] && sched_cycle[i] == cycle) begin
        sched_used[i] = 1'b0;
        if (!sched_present[i] && xbar_req_valid !== 1'b0)
          fail("request in the cycle after a refused pair, where the tile presents none");
        if (sched_present[i] && (xbar_req_valid !== 1'b1 || xbar_req_dest !== sched_dest[i]
                                 || xbar_req_data !== sched_data[i]))
          fail($sformatf("refused request to tile %0d not presented again unchanged", sched_dest[i]));
      end
    if (xbar_req_valid !== 1'b1) begin
      if (xbar_req_valid !== 1'b0)
        fail("xbar_req_valid unknown");
      return;
    end

    dest = int'(xbar_req_dest);
    q = (active & 1) * TILES + dest;
    if (trace)
      $display("cycle %0d: request to tile %0d, payload %h", cycle, dest, xbar_req_data);
    if (!issuing) begin
      fail($sformatf("request to tile %0d while the tile holds", dest));
      return;
    end
    if (xbar_req_dest > 3'd5) begin
      fail($sformatf("request to tile %0d", dest));
      return;
    end
    rule = prev_valid && prev_dest == dest && prev_outcome == LOST;

    if (xbar_req_data[END_BIT]) begin
      if (end_granted[dest]) begin
        fail($sformatf("second end marker to tile %0d", dest));
        return;
      end
      if (!end_dealt[active]) begin
        fail($sformatf("end marker to tile %0d before the end beat", dest));
        return;
      end
      if (want_count[q] > (rule && !prev_end ? 1 : 0)) begin
        fail($sformatf("end marker to tile %0d ahead of %0d of its edges", dest, want_count[q]));
        return;
      end
      for (int d = 0; d < TILES; d++)
        if (presented[(active & 1) * TILES + d] != dealt_total[(active & 1) * TILES + d]) begin
          fail($sformatf("end marker to tile %0d before every edge of the batch was presented", dest));
          return;
        end
    end else begin
      int k;
      k = rule && !prev_end ? 1 : 0;
      if (want_count[q] <= k) begin
        if (want_count[((active + 1) & 1) * TILES + dest] != 0
            && xbar_req_data === want_front(active + 1, dest))
          fail($sformatf("edge to tile %0d of the next batch before batch_go", dest));
        else
          fail($sformatf("edge to tile %0d that was never dealt, payload %h", dest, xbar_req_data));
        return;
      end
      want = want_mem[q][(want_head[q] + k) % WANT_DEPTH];
      if (xbar_req_data !== want) begin
        fail($sformatf("edge to tile %0d: payload %h, expected %h", dest, xbar_req_data, want));
        return;
      end
      if (presented[q] < dealt_total[q] - want_count[q] + k + 1)
        presented[q] = dealt_total[q] - want_count[q] + k + 1;
    end
    legal = 1'b1;
    self_request = dest == TILE && !rule;
    last_progress = cycle;
  endtask

  // Grant or refusal of a request to another tile.
  task automatic grant_other(input int dest, output bit granted);
    granted = 1'b0;
    if (out_credits[dest] > 0 && !(dest == starve_tile && cycle < starve_until)
        && !chance(refuse_pct)) begin
      granted = 1'b1;
      out_credits[dest]--;
      due_mem[dest][(due_head[dest] + due_count[dest]) % DUE_DEPTH] =
        cycle + 2 + between(return_min, return_max);
      due_count[dest]++;
    end else begin
      refusals++;
      if (dest == starve_tile && cycle < starve_until && end_dealt[active])
        starved_refusals++;
    end
  endtask

  task automatic schedule(int due, bit present, logic [2:0] dest, logic [PAYLOAD_W-1:0] data);
    for (int i = 0; i < SCHED_DEPTH; i++)
      if (!sched_used[i]) begin
        sched_used[i] = 1'b1;
        sched_cycle[i] = due;
        sched_present[i] = present;
        sched_dest[i] = dest;
        sched_data[i] = data;
        return;
      end
    fail("replay schedule full");
  endtask

  // A request lost in the last cycle comes again in the next one, or, when this cycle's
  // request went to the same tile and was refused with it, both come after a pause.
  task automatic settle_request(bit valid, int outcome);
    if (prev_valid && prev_outcome == LOST) begin
      if (valid && outcome == RULE) begin
        schedule(cycle + 1, 1'b0, 3'd0, '0);
        schedule(cycle + 2, 1'b1, prev_dest, prev_data);
        schedule(cycle + 3, 1'b1, xbar_req_dest, xbar_req_data);
      end else
        schedule(cycle + 1, 1'b1, prev_dest, prev_data);
    end
    prev_valid = valid;
    prev_outcome = outcome;
    if (valid) begin
      prev_dest = xbar_req_dest;
      prev_data = xbar_req_data;
      prev_end = xbar_req_data[END_BIT];
    end
  endtask

  task automatic grant_bookkeeping(int dest);
    if (xbar_req_data[END_BIT]) begin
      end_granted[dest] = 1'b1;
      issuing = 1'b0;
      for (int d = 0; d < TILES; d++)
        if (!end_granted[d])
          issuing = 1'b1;
      if (!issuing)
        ends_left++;
    end else begin
      want_head[(active & 1) * TILES + dest] = (want_head[(active & 1) * TILES + dest] + 1) % WANT_DEPTH;
      want_count[(active & 1) * TILES + dest]--;
      granted_edges++;
      edges_total++;
    end
  endtask

  // CROSSBAR: OUTPUT OF THIS TILE
  task automatic arbitrate_self(input bit self_request, output bit granted_own,
                                output bit winner_valid, output logic [PAYLOAD_W-1:0] winner);
    bit offer [TILES];
    granted_own = 1'b0;
    winner_valid = 1'b0;
    winner = '0;
    for (int t = 0; t < TILES; t++) begin
      if (t == TILE)
        offer[t] = self_request;
      else
        offer[t] = active >= 0 && inject_count[t] != 0 && inject_tag[t][inject_head[t]] == active
                   && chance(offer_pct);

      // The workload holds end markers back until every edge is in, so the edge phase has no gap.
      if (want_figure && offer[t] && inject_mem[t][inject_head[t]][END_BIT])
        for (int u = 0; u < TILES; u++)
          if (u != TILE && inject_count[u] != 0 && inject_tag[u][inject_head[u]] == active
              && !inject_mem[u][inject_head[u]][END_BIT])
            offer[t] = 1'b0;
    end
    if (out_credits[TILE] == 0)
      return;
    for (int k = 0; k < TILES; k++) begin
      int t;
      t = (rr_next + k) % TILES;
      if (offer[t]) begin
        winner_valid = 1'b1;
        rr_next = (t + 1) % TILES;
        out_credits[TILE]--;
        if (t == TILE) begin
          granted_own = 1'b1;
          winner = xbar_req_data;
        end else begin
          winner = inject_mem[t][inject_head[t]];
          inject_head[t]++;
          inject_count[t]--;
        end
        last_progress = cycle;
        break;
      end
    end
  endtask

  // DEALER
  task automatic push_edge(int batch, logic [15:0] edge_word);
    int dest;
    int q;
    logic [PAYLOAD_W-1:0] want;
    if (edge_word[15:14] == 2'b11) begin
      empty_dealt++;
      return;
    end
    dest = int'(edge_word[9:0]) / ROWS;
    want = '0;
    want[16*LANES+15:0] = last_record;
    want[16*LANES+16 +: 7] = 7'(edge_word[9:0] % ROWS);
    want[16*LANES+23 +: 4] = edge_word[13:10];
    want[16*LANES+28] = 1'(batch_parity[batch]);
    q = (batch & 1) * TILES + dest;
    if (want_count[q] == WANT_DEPTH)
      fail("too many dealt edges to one tile");
    else begin
      want_mem[q][(want_head[q] + want_count[q]) % WANT_DEPTH] = want;
      want_count[q]++;
      dealt_total[q]++;
    end
    if (trace)
      $display("cycle %0d: dealt edge to tile %0d of batch %0d, payload %h", cycle, dest, batch, want);
    good_dealt++;
  endtask

  // Returns 1 when the reset operation fires in this cycle.
  task automatic run_dealer(input bit go_now, output bit start_reset, output bit cfg_used);
    bit force_deal;
    start_reset = 1'b0;
    cfg_used = 1'b0;
    force_deal = first_cycle_access && just_cleared;
    if (clearing)
      return;
    while (deal_pos < deal_line.size()) begin
      logic [263:0] word;
      word = case_mem[deal_line[deal_pos]];
      case (word[263:256])
        OP_BATCH: begin
          deal_batch = int'(word[31:16]);
          deal_pos++;
        end
        OP_CFG: begin
          if (word[40]) begin
            if (at_go_pending)
              return;
            at_go_pending = 1'b1;
            at_go_addr = word[36:32];
            at_go_data = word[31:0];
            deal_pos++;
          end else begin
            if (cfg_used || go_now)
              return;
            cfg_valid = 1'b1;
            cfg_addr = word[36:32];
            cfg_data = word[31:0];
            cfg_used = 1'b1;
            deal_pos++;
          end
        end
        OP_RESET: begin
          if (!reset_armed) begin
            reset_armed = 1'b1;
            reset_wait = int'(word[31:16]) + (reset_jitter > 0 ? between(0, reset_jitter) : 0);
          end
          if (reset_wait > 0) begin
            reset_wait--;
            return;
          end
          reset_armed = 1'b0;
          reset_left = int'(word[15:0]);
          deal_pos++;
          start_reset = 1'b1;
          return;
        end
        OP_DRAIN: begin
          if (active < 0 || issuing || !drained(active))
            return;
          deal_pos++;
        end
        OP_DEAL: begin
          logic [1:0] kind;
          kind = word[244:243];
          if (!force_deal && !chance(deal_pct))
            return;
          case (kind)
            2'd0: if (beat_credits == 0 || record_credits == 0) return;
            2'd2: if (score_credits == 0 || last_go < deal_batch - 1) return;
            default: if (beat_credits == 0) return;
          endcase
          src_valid = 1'b1;
          src_kind = kind;
          src_data = word[242:0];
          last_progress = cycle;
          case (kind)
            2'd0: begin
              beat_credits--;
              record_credits--;
              last_record = word[16*LANES+15:0];
              dealt_start[deal_batch] = 1'b1;
              for (int j = 0; j < int'(word[242:240]) && j < 6; j++)
                push_edge(deal_batch, word[144 + 16*j +: 16]);
            end
            2'd1: begin
              beat_credits--;
              for (int j = 0; j < int'(word[227:224]) && j < 14; j++)
                push_edge(deal_batch, word[16*j +: 16]);
            end
            2'd2: begin
              score_credits--;
              last_score_deal = cycle;
            end
            default: begin
              beat_credits--;
              end_dealt[deal_batch] = 1'b1;
              dealt_start[deal_batch] = 1'b1;
              ends_dealt++;
              if (starve_tile >= 0)
                starve_until = cycle + starve_cycles;
            end
          endcase
          deal_pos++;
          return;
        end
        default: begin
          fail("bad case operation");
          deal_pos++;
        end
      endcase
    end
  endtask

  function automatic bit drained(int batch);
    for (int t = 0; t < TILES; t++)
      if (inject_count[t] != 0 && inject_tag[t][inject_head[t]] <= batch)
        return 1'b0;
    return 1'b1;
  endfunction

  // ONE CYCLE
  task automatic step();
    bit legal;
    bit rule;
    bit granted_own;
    bit self_request;
    bit self_granted;
    bit winner_valid;
    logic [PAYLOAD_W-1:0] winner;
    bit start_reset;
    bit cfg_used;
    bit go_now;
    int level_low;
    int level_high;

    cycle++;
    just_cleared = 1'b0;
    drive_idle();

    // reset cycles
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      reset_age++;
      if (reset_age > RESET_GRACE) begin
        if (xbar_req_valid !== 1'b0 || res_valid !== 1'b0 || tile_idle !== 1'b0
            || src_beat_credit !== 1'b0 || src_score_credit !== 1'b0 || src_rec_credit !== 1'b0
            || xbar_in_credit !== 1'b0)
          fail("control output active or unknown during reset");
      end
      if (reset_left == 0) begin
        clear_state();
      end
      return;
    end
    rst_n = 1'b1;
    reset_age = 0;

    // clear after reset, during which the tile may hold beats dealt to it
    if (clearing) begin
      if (xbar_req_valid !== 1'b0 || res_valid !== 1'b0)
        fail("request or result before the first batch after reset");
      if (since_release < CLEAR_CYCLES && (src_beat_credit !== 1'b0 || src_score_credit !== 1'b0
                                           || src_rec_credit !== 1'b0 || xbar_in_credit !== 1'b0))
        fail($sformatf("credit %0d cycles after reset, while the tile clears its macros",
                       since_release));
      if (tile_idle === 1'b1) begin
        if (since_release < CLEAR_CYCLES)
          fail($sformatf("tile_idle %0d cycles after reset, before the clear could end",
                         since_release));
        clearing = 1'b0;
        just_cleared = 1'b1;
        last_progress = cycle;
      end else if (tile_idle !== 1'b0)
        fail("tile_idle unknown after reset");
      else if (since_release > CLEAR_CYCLES + 256)
        fail("tile_idle still low long after the clear");
    end

    // results
    if (!clearing && res_valid === 1'b1) begin
      check_result();
      last_progress = cycle;
    end else if (res_valid !== 1'b0 && !clearing)
      fail("res_valid unknown");

    // tile_idle means every score beat is written, so its credit must be back
    idle_run = tile_idle === 1'b1 ? idle_run + 1 : 0;
    if (idle_run > 6 && score_credits < SCORE_CREDITS && cycle - last_score_deal > 6)
      fail($sformatf("tile_idle with %0d score beats unwritten, dealt at cycle %0d or before",
                     SCORE_CREDITS - score_credits, last_score_deal));

    // batch state seen on tile_idle
    if (!clearing && active >= 0 && cycle > go_cycle + 2) begin
      if (tile_idle === 1'b1 && !results_done[active])
        fail($sformatf("tile_idle during batch %0d, after %0d result beats", active, rows_done));
      if (tile_idle === 1'b1 && issuing)
        fail("tile_idle before every end marker was granted");
    end

    // crossbar
    take_request(legal, rule, self_request);
    granted_own = 1'b0;
    if (legal && !rule && int'(xbar_req_dest) != TILE)
      grant_other(int'(xbar_req_dest), granted_own);
    arbitrate_self(self_request, self_granted, winner_valid, winner);
    if (legal && (granted_own || self_granted))
      grant_bookkeeping(int'(xbar_req_dest));
    xbar_grant = grant_next;
    grant_next = legal && (granted_own || self_granted);
    if (xbar_req_valid !== 1'b1)
      settle_request(1'b0, NONE);
    else if (!legal)
      settle_request(1'b1, GRANTED);
    else begin
      settle_request(1'b1, rule ? RULE : (grant_next ? GRANTED : LOST));
      if (rule)
        pair_refusals++;
      else if (!grant_next)
        lost_requests++;
    end

    xbar_in_valid = stage2_valid;
    if (stage2_valid) begin
      xbar_in_data = stage2_data;

      // the span runs from the first to the last edge-slice, and an end marker inside it counts as taken
      if (!stage2_data[END_BIT] || first_delivery >= 0)
        delivered++;
      if (first_delivery < 0 && !stage2_data[END_BIT])
        first_delivery = cycle;
      if (!stage2_data[END_BIT]) begin
        last_delivery = cycle;
        delivered_at_last = delivered;
      end
    end
    if (trace && !stage2_valid && first_delivery >= 0 && active >= 0 && !results_done[active])
      $display("cycle %0d: no delivery, input credits %0d", cycle, out_credits[TILE]);
    stage2_valid = stage1_valid;
    stage2_data = stage1_data;
    stage1_valid = winner_valid;
    stage1_data = winner;

    for (int d = 0; d < TILES; d++)
      while (due_count[d] != 0 && due_mem[d][due_head[d]] <= cycle
             && !(d == starve_tile && cycle < starve_until)) begin
        due_head[d] = (due_head[d] + 1) % DUE_DEPTH;
        due_count[d]--;
        out_credits[d]++;
      end
    if (xbar_in_credit === 1'b1) begin
      out_credits[TILE]++;
      if (out_credits[TILE] > INPUT_CREDITS)
        fail("input-buffer credits above 8");
    end else if (xbar_in_credit !== 1'b0)
      fail("xbar_in_credit unknown");

    // dealer, batch boundary and configuration
    go_now = 1'b0;
    if (!clearing && tile_idle === 1'b1 && last_go + 1 < batches
        && (active < 0 || results_done[active]) && score_credits == SCORE_CREDITS
        && dealt_start[last_go + 1] && cycle > go_cycle + 2)
      go_now = 1'b1;
    run_dealer(go_now, start_reset, cfg_used);
    if (start_reset) begin
      $display("reset at cycle %0d for %0d cycles: batch %0d issued, %0d of its rows out, %0d edges not granted",
               cycle, reset_left, active, rows_done, good_dealt - granted_edges);
      rst_n = 1'b0;
      reset_age = 1;
      reset_left--;
      cut_batches(deal_batch);
      src_valid = 1'b0;
      cfg_valid = 1'b0;
      last_progress = cycle;
      return;
    end
    if (go_now) begin
      last_go++;
      active = last_go;
      issuing = 1'b1;
      for (int d = 0; d < TILES; d++)
        end_granted[d] = 1'b0;
      rows_done = 0;
      go_cycle = cycle;
      for (int d = 0; d < TILES; d++) begin
        dealt_total[((active + 1) & 1) * TILES + d] = 0;
        presented[((active + 1) & 1) * TILES + d] = 0;
      end
      batch_go = 1'b1;
      if (at_go_pending) begin
        cfg_valid = 1'b1;
        cfg_addr = at_go_addr;
        cfg_data = at_go_data;
        at_go_pending = 1'b0;
      end
      delivered = 0;
      delivered_at_last = 0;
      first_delivery = -1;
      last_delivery = -1;
      last_progress = cycle;
    end

    if (src_beat_credit === 1'b1)
      beat_credits++;
    if (src_score_credit === 1'b1)
      score_credits++;
    if (src_rec_credit === 1'b1)
      record_credits++;
    if (beat_credits > BEAT_CREDITS || score_credits > SCORE_CREDITS
        || record_credits > RECORD_CREDITS)
      fail($sformatf("dealer credits above their counts: beat %0d, score %0d, record %0d",
                     beat_credits, score_credits, record_credits));
    if (src_beat_credit === 1'bx || src_score_credit === 1'bx || src_rec_credit === 1'bx)
      fail("dealer credit unknown");

    // egress
    if (result_credits < RESULT_CREDITS && !clearing
        && (chance(result_pct) || (first_cycle_access && just_cleared))) begin
      res_credit = 1'b1;
      result_credits++;
    end

    // edges queued, within the bench's count some cycles before or after
    for (int i = LEVEL_LAG - 1; i > 0; i--) begin
      good_history[i] = good_history[i - 1];
      granted_history[i] = granted_history[i - 1];
    end
    good_history[0] = good_dealt;
    granted_history[0] = granted_edges + ends_left;
    level_low = good_history[LEVEL_LAG - 1] - granted_edges;
    level_high = good_dealt + empty_dealt + ends_dealt - granted_history[LEVEL_LAG - 1];
    if (trace && !clearing)
      $display("cycle %0d: src_level %0d, dealt %0d and %0d empty, granted %0d", cycle, src_level,
               good_dealt, empty_dealt, granted_edges);
    if (!clearing && (int'(src_level) < level_low || int'(src_level) > level_high))
      fail($sformatf("src_level %0d outside %0d to %0d", src_level, level_low, level_high));

    if (clearing)
      since_release++;
  endtask

  function automatic bit finished();
    if (deal_pos < deal_line.size() || expect_q.size() != 0 || clearing || reset_left > 0)
      return 1'b0;
    for (int t = 0; t < TILES; t++)
      if (inject_count[t] != 0)
        return 1'b0;
    if (last_go + 1 < batches)
      return 1'b0;
    return active < 0 || (results_done[active] && tile_idle === 1'b1);
  endfunction

  // RUN
  task automatic start_state();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    errors = 0;
    rows_checked = 0;
    refusals = 0;
    starved_refusals = 0;
    lost_requests = 0;
    pair_refusals = 0;
    edges_total = 0;
    cycle = 0;
    deal_pos = 0;
    deal_batch = 0;
    last_go = -1;
    go_cycle = -10;
    rr_next = 0;
    reset_armed = 1'b0;
    figure_done = 1'b0;
    delivered = 0;
    delivered_at_last = 0;
    first_delivery = -1;
    last_delivery = -1;
    for (int t = 0; t < TILES; t++) begin
      inject_head[t] = 0;
      inject_count[t] = 0;
    end
    for (int b = 0; b < MAX_BATCHES; b++) begin
      dealt_start[b] = 1'b0;
      end_dealt[b] = 1'b0;
      results_done[b] = 1'b0;
    end
    choose_settings();
    load_case();
    clear_state();
    rst_n = 1'b0;
    drive_idle();
    reset_left = RESET_CYCLES;
    reset_age = 0;
    last_progress = 0;
  endtask

  task automatic run_case();
    while (errors <= MAX_ERRORS && !finished()) begin
      @(negedge clk);
      step();
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles (dealer at line %0d of %0d, batch %0d, %0d rows)",
                       STALL_LIMIT, deal_pos, deal_line.size(), active, rows_done));
        break;
      end
      if (cycle > CYCLE_LIMIT) begin
        fail("cycle limit reached");
        break;
      end
    end

    // nothing more may come out, and every credit is back
    if (errors == 0) begin
      repeat (20) begin
        @(negedge clk);
        step();
        if (xbar_req_valid !== 1'b0 || res_valid !== 1'b0)
          fail("request or result after the last batch");
      end
      if (beat_credits != BEAT_CREDITS || score_credits != SCORE_CREDITS
          || record_credits != RECORD_CREDITS || out_credits[TILE] != INPUT_CREDITS)
        fail($sformatf("credits not all back: beat %0d, score %0d, record %0d, input %0d",
                       beat_credits, score_credits, record_credits, out_credits[TILE]));
    end
  endtask

  function automatic void report();
    $display("%0d requests lost and %0d refused with a lost one before them", lost_requests,
             pair_refusals);
    if (starve_tile >= 0)
      $display("%0d of the lost to tile %0d while starved at the end of a batch",
               starved_refusals, starve_tile);
    $display("test %s: %0d cycles, %0d batches started, %0d result rows checked, %0d edges granted, %0d errors",
             test_name, cycle, last_go + 1, rows_checked, edges_total, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  endfunction

  initial begin
    start_state();
    run_case();
    $finish;
  end

  // The report stands in a final block, because one simulator's lifetime optimization folded
  // the counters' starting values into a report at the end of the initial block.
  final
    report();

endmodule
