// Four-state reset check of one tile netlist: every control output is known in every cycle after reset.
`timescale 1ns / 1ps

module gat_tile_xcheck;

  // SIZES
  localparam int LANES          = gat_pkg::SIZE_LANES;
  localparam int PAYLOAD_W      = 16 * LANES + 29;
  localparam int END_BIT        = 16 * LANES + 27;
  localparam int TILE           = 2;                    // index that the tile cases are written for
  localparam int TILES          = 6;
  localparam int ROWS           = 128;
  localparam int MAX_LINES      = 8192;
  localparam int MAX_BATCHES    = 16;
  localparam int INJECT_DEPTH   = 2048;
  localparam int RESET_CYCLES   = 16;                   // minimum reset length
  localparam int BEAT_CREDITS   = 4;
  localparam int SCORE_CREDITS  = 2;
  localparam int RECORD_CREDITS = 64;
  localparam int INPUT_CREDITS  = 8;
  localparam int RESULT_CREDITS = 4;
  localparam int CREDIT_RETURN  = 4;                    // cycles for another tile to free an entry
  localparam int MAX_REPORTS    = 20;

  // CASE OPERATIONS
  localparam logic [7:0] OP_BATCH  = 8'h10;
  localparam logic [7:0] OP_DEAL   = 8'h11;
  localparam logic [7:0] OP_CFG    = 8'h12;
  localparam logic [7:0] OP_INJECT = 8'h14;
  localparam logic [7:0] OP_EXPECT = 8'h15;
  localparam logic [7:0] OP_EOF    = 8'hff;

  // PORTS
  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 src_valid;
  logic [1:0]           src_kind;
  logic [242:0]         src_data;
  logic                 src_beat_credit;
  logic                 src_score_credit;
  logic                 src_rec_credit;
  logic [9:0]           src_level;
  logic                 xbar_req_valid;
  logic [2:0]           xbar_req_dest;
  logic [PAYLOAD_W-1:0] xbar_req_data;
  logic                 xbar_grant;
  logic                 xbar_in_valid;
  logic [PAYLOAD_W-1:0] xbar_in_data;
  logic                 xbar_in_credit;
  logic                 res_valid;
  logic [16*LANES-1:0]  res_data;
  logic                 res_credit;
  logic                 tile_idle;
  logic                 batch_go;
  logic                 cfg_valid;
  logic [4:0]           cfg_addr;
  logic [31:0]          cfg_data;
  logic                 scan_en;
  logic [3:0]           scan_in;
  logic [3:0]           scan_out;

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
  logic [263:0]         case_mem [MAX_LINES];
  int                   deal_line [$];
  logic [PAYLOAD_W-1:0] inject_mem [TILES][INJECT_DEPTH];
  int                   inject_batch [TILES][INJECT_DEPTH];
  int                   inject_head [TILES];
  int                   inject_count [TILES];
  int                   batches;

  // BENCH STATE
  string case_name;
  int    cycle_limit;
  int    cycle;
  int    reset_left;
  bit    clearing;                    // from reset until the tile first raises tile_idle
  int    checked_cycles;
  int    unknown_reports;
  int    unknown_cycles;
  int    deal_pos;
  int    deal_batch;
  int    beat_credits;
  int    score_credits;
  int    record_credits;
  int    input_credits;
  int    result_credits;
  int    out_credits [TILES];
  int    credit_due [TILES][$];
  bit    dealt_start [MAX_BATCHES];
  int    last_go;
  int    active;
  int    go_cycle;
  int    rows_done;
  bit    results_done [MAX_BATCHES];
  bit    go_cfg_pending;
  logic [4:0]  go_cfg_addr;
  logic [31:0] go_cfg_data;
  bit    prev_valid;
  bit    prev_lost;
  logic [2:0] prev_dest;
  bit    grant_next;
  bit    stage1_valid;
  logic [PAYLOAD_W-1:0] stage1_data;
  bit    stage2_valid;
  logic [PAYLOAD_W-1:0] stage2_data;
  int    round_robin;
  int    requests;
  int    deliveries;
  int    result_beats;
  bit    done;

  // LOAD THE CASE
  task automatic load_case();
    string path;
    int    batch;
    bit    ended;
    path = $sformatf("tests/cases/tile_%s.hex", case_name);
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
          deal_line.push_back(i);
        end
        OP_DEAL, OP_CFG:
          deal_line.push_back(i);
        OP_INJECT: begin
          int source;
          source = int'(case_mem[i][159:157]);
          inject_mem[source][inject_count[source]] = case_mem[i][PAYLOAD_W-1:0];
          inject_batch[source][inject_count[source]] = batch;
          inject_count[source]++;
        end
        OP_EXPECT: ;
        default:
          $fatal(1, "XCHECK ERROR: %s line %0d: operation %02x is not played by this bench", path, i, op);
      endcase
    end
    batches = batch + 1;
    if (!ended || batches == 0)
      $fatal(1, "XCHECK ERROR: no complete case in %s", path);
  endtask

  // INPUTS AT REST
  task automatic drive_idle();
    src_valid = 1'b0;
    src_kind = 2'd0;
    src_data = '0;
    xbar_grant = 1'b0;
    xbar_in_valid = 1'b0;
    xbar_in_data = '0;
    res_credit = 1'b0;
    batch_go = 1'b0;
    cfg_valid = 1'b0;
    cfg_addr = 5'd0;
    cfg_data = 32'd0;
    scan_en = 1'b0;
    scan_in = 4'd0;
  endtask

  // CONTROL OUTPUTS
  // The tile's ports in the interface description that steer the top:
  // credits, level, request valid, delivery credit, result valid and idle.
  // The request's destination and payload are fields of the request and
  // count while its valid is high.
  task automatic check_known();
    string unknown;
    unknown = "";
    if ($isunknown(src_beat_credit))  unknown = {unknown, " src_beat_credit"};
    if ($isunknown(src_score_credit)) unknown = {unknown, " src_score_credit"};
    if ($isunknown(src_rec_credit))   unknown = {unknown, " src_rec_credit"};
    if ($isunknown(src_level))        unknown = {unknown, " src_level"};
    if ($isunknown(xbar_req_valid))   unknown = {unknown, " xbar_req_valid"};
    if (xbar_req_valid === 1'b1 && $isunknown(xbar_req_dest))
      unknown = {unknown, " xbar_req_dest"};
    if (xbar_req_valid === 1'b1 && $isunknown(xbar_req_data))
      unknown = {unknown, " xbar_req_data"};
    if ($isunknown(xbar_in_credit))   unknown = {unknown, " xbar_in_credit"};
    if ($isunknown(res_valid))        unknown = {unknown, " res_valid"};
    if ($isunknown(tile_idle))        unknown = {unknown, " tile_idle"};
    checked_cycles++;
    if (unknown != "") begin
      unknown_cycles++;
      if (unknown_reports < MAX_REPORTS)
        $display("XCHECK UNKNOWN cycle %0d (%0d after reset):%s", cycle, checked_cycles - 1, unknown);
      unknown_reports++;
    end
  endtask

  // DEALER
  task automatic run_dealer(input bit go_now);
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
            if (go_cfg_pending)
              return;
            go_cfg_pending = 1'b1;
            go_cfg_addr = word[36:32];
            go_cfg_data = word[31:0];
          end else begin
            if (go_now)
              return;
            cfg_valid = 1'b1;
            cfg_addr = word[36:32];
            cfg_data = word[31:0];
          end
          deal_pos++;
          return;
        end
        default: begin
          logic [1:0] kind;
          kind = word[244:243];
          case (kind)
            2'd0: if (beat_credits == 0 || record_credits == 0) return;
            2'd2: if (score_credits == 0 || last_go < deal_batch - 1) return;
            default: if (beat_credits == 0) return;
          endcase
          src_valid = 1'b1;
          src_kind = kind;
          src_data = word[242:0];
          beat_credits -= kind != 2'd2;
          record_credits -= kind == 2'd0;
          score_credits -= kind == 2'd2;
          if (kind == 2'd0 || kind == 2'd3)
            dealt_start[deal_batch] = 1'b1;
          deal_pos++;
          return;
        end
      endcase
    end
  endtask

  // CROSSBAR
  // A request is granted when its output has a credit and, at this tile's own
  // output, when it wins the round robin against deliveries of the other
  // tiles. A request to the output at which the same input lost in the last
  // cycle is refused, as the crossbar does.
  task automatic run_crossbar();
    bit   request;
    bit   refused;
    bit   granted;
    bit   offer [TILES];
    int   dest;

    for (int t = 0; t < TILES; t++)
      while (credit_due[t].size() != 0 && credit_due[t][0] <= cycle) begin
        void'(credit_due[t].pop_front());
        out_credits[t]++;
      end

    request = xbar_req_valid === 1'b1;
    dest = request ? int'(xbar_req_dest) : 0;
    granted = 1'b0;
    if (request) begin
      requests++;
      if (dest >= TILES)
        $fatal(1, "XCHECK ERROR: request to tile %0d", dest);
    end
    refused = request && prev_valid && prev_lost && prev_dest == xbar_req_dest;
    if (refused)
      request = 1'b0;
    else if (request && dest != TILE && out_credits[dest] > 0) begin
      granted = 1'b1;
      out_credits[dest]--;
      credit_due[dest].push_back(cycle + CREDIT_RETURN);
    end

    for (int t = 0; t < TILES; t++)
      offer[t] = t == TILE ? request && dest == TILE
                           : active >= 0 && inject_count[t] != 0 && inject_batch[t][inject_head[t]] == active;
    xbar_in_valid = stage2_valid;
    xbar_in_data = stage2_valid ? stage2_data : '0;
    deliveries += stage2_valid;
    stage2_valid = stage1_valid;
    stage2_data = stage1_data;
    stage1_valid = 1'b0;
    if (input_credits > 0)
      for (int k = 0; k < TILES; k++) begin
        int t;
        t = (round_robin + k) % TILES;
        if (offer[t]) begin
          stage1_valid = 1'b1;
          round_robin = (t + 1) % TILES;
          input_credits--;
          if (t == TILE) begin
            granted = 1'b1;
            stage1_data = xbar_req_data;
          end else begin
            stage1_data = inject_mem[t][inject_head[t]];
            inject_head[t]++;
            inject_count[t]--;
          end
          break;
        end
      end

    xbar_grant = grant_next;
    grant_next = granted;
    prev_valid = xbar_req_valid === 1'b1;
    prev_lost = prev_valid && !granted && !refused;
    prev_dest = xbar_req_dest;
  endtask

  // ONE CYCLE
  task automatic step();
    bit go_now;
    cycle++;
    drive_idle();

    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      return;
    end
    rst_n = 1'b1;
    check_known();

    // The tile takes nothing from the top while it clears its macros.
    if (clearing) begin
      clearing = tile_idle !== 1'b1;
      return;
    end

    if (xbar_in_credit === 1'b1)
      input_credits++;
    if (src_beat_credit === 1'b1)
      beat_credits++;
    if (src_score_credit === 1'b1)
      score_credits++;
    if (src_rec_credit === 1'b1)
      record_credits++;
    if (res_valid === 1'b1) begin
      result_credits--;
      result_beats++;
      if (active >= 0 && ++rows_done == ROWS)
        results_done[active] = 1'b1;
    end

    run_crossbar();

    go_now = tile_idle === 1'b1 && last_go + 1 < batches && (active < 0 || results_done[active])
             && score_credits == SCORE_CREDITS && dealt_start[last_go + 1] && cycle > go_cycle + 2;
    run_dealer(go_now);
    if (go_now) begin
      last_go++;
      active = last_go;
      rows_done = 0;
      go_cycle = cycle;
      batch_go = 1'b1;
      if (go_cfg_pending) begin
        cfg_valid = 1'b1;
        cfg_addr = go_cfg_addr;
        cfg_data = go_cfg_data;
        go_cfg_pending = 1'b0;
      end
    end

    if (result_credits < RESULT_CREDITS) begin
      res_credit = 1'b1;
      result_credits++;
    end

    done = deal_pos >= deal_line.size() && last_go + 1 == batches && results_done[active]
           && tile_idle === 1'b1;
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "random";
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 20000;
    load_case();
    for (int t = 0; t < TILES; t++) begin
      out_credits[t] = INPUT_CREDITS;
    end
    beat_credits = BEAT_CREDITS;
    score_credits = SCORE_CREDITS;
    record_credits = RECORD_CREDITS;
    input_credits = INPUT_CREDITS;
    result_credits = 0;
    last_go = -1;
    active = -1;
    go_cycle = -10;
    reset_left = RESET_CYCLES;
    clearing = 1'b1;
    rst_n = 1'bx;
    drive_idle();

    @(negedge clk);
    while (!done && cycle < cycle_limit)
      @(negedge clk) step();

    $display("XCHECK gat_tile case %s: reset %0d cycles, %0d cycles checked, %0d with an unknown control output",
             case_name, RESET_CYCLES, checked_cycles, unknown_cycles);
    $display("XCHECK traffic: %0d batches started of %0d, %0d requests, %0d deliveries, %0d result beats",
             last_go + 1, batches, requests, deliveries, result_beats);
    if (unknown_cycles != 0)
      $error("XCHECK FAIL: control outputs unknown after reset");
    else if (!done)
      $error("XCHECK FAIL: the case did not finish in %0d cycles", cycle_limit);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
