// Self-checking testbench of gat_top: batches, register traffic and resets against the reference intervals.
`timescale 1ns / 1ps

module gat_top_tb;

  // SIZES AND LIMITS
  localparam int LANES        = gat_pkg::SIZE_LANES;
  localparam int DESTS        = 768;
  localparam int MAX_BEATS    = 16384;
  localparam int MAX_BLOCKS   = 8;
  localparam int MAX_BATCHES  = 16;
  localparam int META_WORDS   = 4 + 8 * MAX_BATCHES;
  localparam int AHB_LOG      = 1024;
  localparam int WAIT_BOUND   = 12;       // hclk cycles a core-bound access may wait
  localparam int CLEAR_CYCLES = 128;      // macro clear after a core reset
  localparam int RESET_GRACE  = 3;        // clock edges for a falling reset pin to reach the ports
  localparam int MAX_ERRORS   = 20;
  localparam int IDLE_RESETS  = 40;       // core resets from idle in the reset_core run
  localparam real HCLK_PERIOD = 1.25;

  // REGISTER MAP
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_SCRATCH   = 12'h004;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_SLOPE     = 12'h010;
  localparam logic [11:0] REG_CONTROL   = 12'h014;
  localparam logic [11:0] REG_EDGES     = 12'h020;
  localparam logic [11:0] REG_BAD_EDGES = 12'h024;
  localparam logic [11:0] REG_BAD_BEATS = 12'h028;
  localparam logic [11:0] REG_BATCHES   = 12'h02c;
  localparam logic [11:0] REG_RESULTS   = 12'h030;
  localparam logic [11:0] REG_REL_TABLE = 12'h100;
  localparam logic [31:0] SLOPE_RESET   = 32'h0000_3e4d;
  localparam logic [31:0] REL_RESET     = 32'h3f80_0000;
  localparam logic [31:0] NONE          = 32'hffff_ffff;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_BUSY   = 2'd1;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         hclk;
  logic         hrst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         out_valid;
  logic         out_ready;
  logic [16*LANES-1:0] out_data;
  logic         out_last;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         scan_en;
  logic [6:0]   scan_in;
  logic [6:0]   scan_out;

  gat_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // RUN STATE
  string       test_name;
  int unsigned seed;
  int          errors;
  longint      cycle;                     // clk rising edges since time 0
  longint      hcycle;                    // hclk rising edges since time 0
  longint      last_progress;             // clk cycle of the last ingress or egress beat
  longint      watchdog_cycles;
  bit          started;                   // first reset has acted
  int          revision;                  // ID [7:0]

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_ERRORS)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM STREAMS
  // Every process draws from its own stream, so a seed gives the same traffic in any simulator.
  localparam int RNG_MAIN    = 0;
  localparam int RNG_INGRESS = 1;
  localparam int RNG_EGRESS  = 2;
  localparam int RNG_AHB     = 3;
  localparam int RNG_RESET   = 4;
  logic [63:0] rng_state [0:4];

  function automatic logic [31:0] random32(int stream);
    logic [63:0] x;
    x = rng_state[stream];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    rng_state[stream] = x;
    return 32'((x * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(random32(stream) % 32'(limit));
  endfunction

  function automatic void seed_streams(int unsigned value);
    for (int i = 0; i < 5; i++)
      rng_state[i] = {32'(value) ^ 32'h9e37_79b9, 32'(i + 1) * 32'h85eb_ca6b} | 64'd1;
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 8; j++)
        void'(random32(i));
  endfunction

  // CLOCKS
  real clk_period;
  real reset_min_ns;

  initial begin : core_clock
    real period;
    int  high_ps;
    int  low_ps;
    period = 0.909;
    void'($value$plusargs("period_ns=%f", period));
    high_ps = $rtoi(period * 500.0);
    low_ps = $rtoi(period * 1000.0 + 0.5) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // The fabric clock starts at a random phase, and 1.25 / 0.909 is not a ratio of small integers.
  initial begin : fabric_clock
    int unsigned phase_seed;
    int          phase_ps;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    phase_ps = int'((phase_seed * 32'd7919 + 32'd337) % 32'd1250);
    hclk = 1'b0;
    #(phase_ps / 1000.0);
    forever begin
      #(HCLK_PERIOD / 2.0);
      hclk = ~hclk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // CASE FILES
  logic [255:0] beats [0:MAX_BEATS-1];
  logic [255:0] expected [0:MAX_BLOCKS*DESTS-1];
  logic [31:0]  meta [0:META_WORDS-1];
  int           batch_count;

  function automatic int batch_word(int batch, int field);
    return int'(meta[4 + 8 * batch + field]);
  endfunction

  function automatic int first_beat(int batch);
    return batch_word(batch, 0);
  endfunction

  function automatic int beat_count(int batch);
    return batch_word(batch, 1);
  endfunction

  function automatic int block_of(int batch);
    return batch_word(batch, 2);
  endfunction

  function automatic int alternative_of(int batch);
    return batch_word(batch, 3);
  endfunction

  function automatic int edges_of(int batch);
    return batch_word(batch, 4);
  endfunction

  function automatic logic [31:0] slope_of(int batch, int which);
    return meta[4 + 8 * batch + 5 + which];
  endfunction

  task automatic load_case();
    string stem;
    stem = {"tests/cases/top_", test_name};
    $readmemh({stem, "_meta.hex"}, meta);
    $readmemh({stem, "_in.hex"}, beats);
    $readmemh({stem, "_out.hex"}, expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_BATCHES)
      fail($sformatf("case files %s_*.hex missing or unreadable", stem));
    batch_count = int'(meta[0]);
  endtask

  // BF16 INTERVALS
  function automatic bit is_nan16(logic [15:0] value);
    return value[14:7] == 8'hff && value[6:0] != 0;
  endfunction

  // Order of BF16 values as integers, with -0 just below +0.
  function automatic int order16(logic [15:0] value);
    if (value[15])
      return -int'(value[14:0]) - 1;
    return int'(value[14:0]);
  endfunction

  function automatic bit is_subnormal16(logic [15:0] value);
    return value[14:7] == 8'h00 && value[6:0] != 0;
  endfunction

  function automatic bit lane_fits(logic [15:0] got, logic [15:0] low, logic [15:0] high);
    if ($isunknown(got))
      return 1'b0;
    if (low == high)
      return got == low;
    if (is_nan16(got) || is_subnormal16(got))
      return 1'b0;
    return order16(low) <= order16(got) && order16(got) <= order16(high);
  endfunction

  function automatic bit beat_fits(logic [16*LANES-1:0] got, int block, int dest);
    logic [255:0] bounds;
    bounds = expected[block * DESTS + dest];
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_fits(got[16*lane +: 16], bounds[16*lane +: 16], bounds[128 + 16*lane +: 16]))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic string beat_text(logic [16*LANES-1:0] got, int block, int dest);
    logic [255:0] bounds;
    string text;
    bounds = expected[block * DESTS + dest];
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      if (!lane_fits(got[16*lane +: 16], bounds[16*lane +: 16], bounds[128 + 16*lane +: 16]))
        text = {text, $sformatf(" lane %0d got %h want [%h,%h]", lane, got[16*lane +: 16],
                                bounds[16*lane +: 16], bounds[128 + 16*lane +: 16])};
    return text;
  endfunction

  // COUNTER MODEL
  // Counts follow the accepted ingress beats by the rules of the ingress beat format.
  longint model_edges;
  longint model_bad_edges;
  longint model_bad_beats;
  longint model_batches;
  longint model_results;
  bit     model_sticky;
  bit     seen_source;                    // a source beat since the core reset
  bit     batch_has_source;               // a source beat since the last end beat

  function automatic void clear_counter_model();
    model_edges = 0;
    model_bad_edges = 0;
    model_bad_beats = 0;
    model_batches = 0;
    model_results = 0;
    model_sticky = 1'b0;
  endfunction

  function automatic void count_edges(logic [255:0] beat, int lsb, int count);
    for (int j = 0; j < count; j++) begin
      if (beat[lsb + 16*j +: 10] < 10'(DESTS)) begin
        model_edges++;
      end else begin
        model_bad_edges++;
        model_sticky = 1'b1;
      end
    end
  endfunction

  function automatic void count_beat(logic [255:0] beat);
    int count;
    case (beat[255:254])
      2'd0: begin
        count = int'(beat[242:240]) > 6 ? 6 : int'(beat[242:240]);
        count_edges(beat, 144, count);
        seen_source = 1'b1;
        batch_has_source = 1'b1;
      end
      2'd1: begin
        count = int'(beat[227:224]) > 14 ? 14 : int'(beat[227:224]);
        if (seen_source)
          count_edges(beat, 0, count);
        else
          model_bad_beats++;
      end
      2'd2: begin
        if (beat[130:128] > 3'd5 || batch_has_source) begin
          model_bad_beats++;
          model_sticky = 1'b1;
        end
      end
      default: begin
        model_batches++;
        batch_has_source = 1'b0;
      end
    endcase
  endfunction

  // RESET PINS
  // The checks at the ports hold from RESET_GRACE edges after a pin falls.
  longint core_fall_cycle;
  longint core_rise_cycle;
  longint fabric_fall_hcycle;
  longint fabric_rise_hcycle;

  function automatic bit core_quiet();
    if (!started)
      return 1'b0;
    if (rst_n === 1'b0)
      return cycle >= core_fall_cycle + RESET_GRACE;
    return cycle < core_rise_cycle + CLEAR_CYCLES + 2;
  endfunction

  function automatic bit fabric_quiet();
    return started && hrst_n === 1'b0 && hcycle >= fabric_fall_hcycle + RESET_GRACE;
  endfunction

  // INGRESS DRIVER
  int  play_next;                         // next beat to present
  int  play_end;                          // one past the last beat of the play
  int  presented;                         // beat on the bus
  int  gap_percent;                       // idle cycles between beats
  bit  beat_taken;

  always @(posedge clk) begin : ingress_accept
    if (started && rst_n === 1'b1 && $isunknown(in_ready))
      fail("in_ready is unknown");
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (core_quiet())
        fail($sformatf("in_ready high %0d cycles after rst_n fell or %0d cycles after it rose",
                       cycle - core_fall_cycle, cycle - core_rise_cycle));
      // A beat taken while rst_n is low is lost, so the driver presents it again.
      if (rst_n === 1'b1) begin
        count_beat(in_data);
        last_progress = cycle;
        beat_taken = 1'b1;
      end
    end
  end

  // A new play (after a core reset) replaces the beat on the bus.
  always @(negedge clk) begin : ingress_drive
    if (beat_taken) begin
      beat_taken = 1'b0;
      in_valid = 1'b0;
      if (presented == play_next)
        play_next++;
    end
    if (in_valid === 1'b1 && (presented != play_next || play_next >= play_end))
      in_valid = 1'b0;
    if (in_valid !== 1'b1 && play_next < play_end) begin
      if (gap_percent == 0 || random_below(RNG_INGRESS, 100) >= gap_percent) begin
        in_valid = 1'b1;
        in_data = beats[play_next];
        presented = play_next;
      end
    end
  end

  // in_ready is a register output, so it changes only at a rising clock edge or with rst_n.
  always @(in_ready) begin
    if (started && rst_n === 1'b1 && clk !== 1'b1)
      fail("in_ready changed between clock edges");
  end

  task automatic play(int batch);
    play_next = first_beat(batch);
    play_end = first_beat(batch) + beat_count(batch);
  endtask

  task automatic play_range(int first, int last_batch);
    play_next = first_beat(first);
    play_end = first_beat(last_batch) + beat_count(last_batch);
  endtask

  task automatic wait_played();
    while (play_next < play_end)
      @(posedge clk);
  endtask

  task automatic stop_ingress();
    play_end = play_next;
  endtask

  // EGRESS CHECKER
  int     expect_block [$];
  int     expect_alternative [$];
  int     expect_batch [$];
  int     egress_dest;
  int     egress_batches;                 // batches fully taken since time 0
  int     ready_mode;                     // 0 always, 1 random, 2 random with long stalls
  int     ready_percent;
  int     stall_left;
  bit     alternative_seen;
  bit     primary_miss;
  bit     alternative_miss;
  int     first_primary_miss;
  int     first_alternative_miss;
  bit     held_valid;
  logic [16*LANES:0] held_beat;
  longint first_valid_cycle [0:MAX_BATCHES-1];
  longint last_taken_cycle [0:MAX_BATCHES-1];
  real    last_taken_ns [0:MAX_BATCHES-1];
  bit     batch_first_seen;

  always @(negedge clk) begin : egress_ready
    case (ready_mode)
      0: out_ready = 1'b1;
      1: out_ready = random_below(RNG_EGRESS, 100) < ready_percent;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          out_ready = 1'b0;
        end else if (random_below(RNG_EGRESS, 400) == 0) begin
          stall_left = 100 + random_below(RNG_EGRESS, 300);
          out_ready = 1'b0;
        end else begin
          out_ready = random_below(RNG_EGRESS, 100) < ready_percent;
        end
      end
    endcase
  end

  function automatic void close_batch();
    int batch;
    batch = expect_batch[0];
    if (alternative_seen) begin
      if (primary_miss && alternative_miss)
        fail($sformatf("batch %0d: results follow neither configuration in every tile (new one missed at destination %0d, old one at %0d)",
                       batch, first_primary_miss, first_alternative_miss));
      else if (!primary_miss)
        $display("batch %0d took the new configuration in every tile", batch);
      else
        $display("batch %0d took the old configuration in every tile", batch);
    end
    void'(expect_block.pop_front());
    void'(expect_alternative.pop_front());
    void'(expect_batch.pop_front());
    egress_dest = 0;
    egress_batches++;
    batch_first_seen = 1'b0;
    alternative_seen = 1'b0;
    primary_miss = 1'b0;
    alternative_miss = 1'b0;
  endfunction

  function automatic void take_beat(logic [16*LANES-1:0] data, logic last);
    int block;
    int alternative;
    int batch;
    if (expect_block.size() == 0) begin
      fail($sformatf("result beat %h with no batch outstanding", data));
      return;
    end
    block = expect_block[0];
    alternative = expect_alternative[0];
    batch = expect_batch[0];
    if (last !== (egress_dest == DESTS - 1))
      fail($sformatf("batch %0d destination %0d: out_last is %b", batch, egress_dest, last));
    if (block >= 0) begin
      if (alternative < 0) begin
        if (!beat_fits(data, block, egress_dest))
          fail($sformatf("batch %0d destination %0d:%s", batch, egress_dest,
                         beat_text(data, block, egress_dest)));
      end else begin
        alternative_seen = 1'b1;
        if (!beat_fits(data, block, egress_dest) && !primary_miss) begin
          first_primary_miss = egress_dest;
          primary_miss = 1'b1;
        end
        if (!beat_fits(data, alternative, egress_dest) && !alternative_miss) begin
          first_alternative_miss = egress_dest;
          alternative_miss = 1'b1;
        end
      end
    end
    if (egress_dest == DESTS - 1) begin
      last_taken_cycle[batch] = cycle;
      last_taken_ns[batch] = $realtime;
      tally_opens(batch + 1);
      close_batch();
    end else begin
      egress_dest++;
    end
  endfunction

  always @(posedge clk) begin : egress_check
    if (core_quiet() && out_valid !== 1'b0)
      fail($sformatf("out_valid is %b %0d cycles after rst_n rose (rst_n %b)",
                     out_valid, cycle - core_rise_cycle, rst_n));
    if (held_valid && rst_n === 1'b1 && !core_quiet()) begin
      if (out_valid !== 1'b1 || {out_last, out_data} !== held_beat)
        fail("out_valid fell or out_data changed before the beat was taken");
    end
    held_valid = 1'b0;
    if (started && rst_n === 1'b1 && $isunknown(out_valid))
      fail("out_valid is unknown");
    if (started && rst_n === 1'b1 && out_valid === 1'b1) begin
      if (expect_batch.size() > 0 && !batch_first_seen) begin
        first_valid_cycle[expect_batch[0]] = cycle;
        tally_closes(expect_batch[0]);
        batch_first_seen = 1'b1;
      end
      if (out_ready === 1'b1) begin
        take_beat(out_data, out_last);
        model_results++;
        last_progress = cycle;
      end else begin
        held_valid = 1'b1;
        held_beat = {out_last, out_data};
      end
    end
  end

  task automatic expect_results(int batch);
    expect_block.push_back(block_of(batch) == int'(NONE) ? -1 : block_of(batch));
    expect_alternative.push_back(alternative_of(batch) == int'(NONE) ? -1 : alternative_of(batch));
    expect_batch.push_back(batch);
  endtask

  task automatic wait_results();
    while (expect_block.size() > 0)
      @(posedge clk);
  endtask

  // A core reset loses the batches in flight.
  task automatic drop_results();
    expect_block.delete();
    expect_alternative.delete();
    expect_batch.delete();
    egress_dest = 0;
    batch_first_seen = 1'b0;
    alternative_seen = 1'b0;
    primary_miss = 1'b0;
    alternative_miss = 1'b0;
    held_valid = 1'b0;
  endtask

  // AHB MASTER
  typedef struct packed {
    logic        sel;
    logic [1:0]  trans;
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_op_t;

  ahb_op_t ahb_queue [$];
  int      ahb_queue_id [$];
  int      ahb_issued;
  int      ahb_completed;
  logic [31:0] log_rdata [0:AHB_LOG-1];
  logic        log_resp [0:AHB_LOG-1];
  int          log_waits [0:AHB_LOG-1];

  ahb_op_t address_op;
  int      address_id;
  ahb_op_t data_op;
  int      data_id;
  int      data_waits;
  bit      ahb_advance;
  bit      error_first;
  int      other_wait_left;
  logic    other_ready;
  int      other_percent;                 // share of idle cycles spent on the other slave

  function automatic ahb_op_t idle_op();
    ahb_op_t op;
    op = '0;
    op.size = HSIZE_WORD;
    return op;
  endfunction

  assign ahb_hready = data_op.sel ? ahb_hreadyout : other_ready;

  always @(posedge hclk) begin : ahb_sample
    bit ours;
    bit judged;
    ours = data_op.sel;
    judged = started && hrst_n === 1'b1 && hcycle > fabric_rise_hcycle;
    if (ours && judged) begin
      if (error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
        fail("ERROR response without its second cycle");
      if (!error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
        fail("ERROR response without its first cycle");
      if (!data_op.trans[1] && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("IDLE or BUSY transfer answered with hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (ours && fabric_quiet() && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("hreadyout %b hresp %b while hrst_n is low", ahb_hreadyout, ahb_hresp));
    error_first = ours && ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    if (ahb_hready === 1'b1) begin
      if (data_op.trans[1]) begin
        log_rdata[data_id % AHB_LOG] = ahb_hrdata;
        log_resp[data_id % AHB_LOG] = ahb_hresp;
        log_waits[data_id % AHB_LOG] = data_waits;
        if (ours && judged && data_waits > WAIT_BOUND)
          fail($sformatf("transfer to 0x%h waited %0d hclk cycles", data_op.addr, data_waits));
        ahb_completed++;
      end
      data_op = address_op;
      data_id = address_id;
      data_waits = 0;
      ahb_advance = 1'b1;
    end else begin
      data_waits++;
      ahb_advance = 1'b0;
    end
  end

  always @(negedge hclk) begin : ahb_drive
    if (ahb_advance) begin
      ahb_advance = 1'b0;
      ahb_hwdata = data_op.wdata;
      if (data_op.trans[1] && !data_op.sel)
        other_wait_left = random_below(RNG_AHB, 3);
      if (ahb_queue.size() > 0) begin
        address_op = ahb_queue.pop_front();
        address_id = ahb_queue_id.pop_front();
      end else begin
        address_op = idle_op();
        address_id = -1;
        if (other_percent > 0 && random_below(RNG_AHB, 100) < other_percent) begin
          address_op.trans = HTRANS_NONSEQ;
          address_op.addr = 12'(random32(RNG_AHB)) & 12'hffc;
          address_op.write = random32(RNG_AHB) % 2 == 1;
          address_op.wdata = random32(RNG_AHB);
          address_id = ahb_issued;
          ahb_issued++;
        end else if (other_percent > 0 && random_below(RNG_AHB, 4) == 0) begin
          address_op.sel = 1'b1;
          address_op.trans = random_below(RNG_AHB, 2) == 0 ? HTRANS_IDLE : HTRANS_BUSY;
          address_op.addr = REG_SLOPE;
        end
      end
      ahb_hsel = address_op.sel;
      ahb_haddr = address_op.addr;
      ahb_htrans = address_op.trans;
      ahb_hwrite = address_op.write;
      ahb_hsize = address_op.size;
    end
    other_ready = !(data_op.trans[1] && !data_op.sel && other_wait_left > 0);
    if (other_wait_left > 0 && !data_op.sel)
      other_wait_left--;
  end

  function automatic int ahb_push(bit write, logic [11:0] addr, logic [31:0] wdata, logic [2:0] size);
    ahb_op_t op;
    int id;
    op.sel = 1'b1;
    op.trans = HTRANS_NONSEQ;
    op.write = write;
    op.size = size;
    op.addr = addr;
    op.wdata = wdata;
    id = ahb_issued;
    ahb_issued++;
    ahb_queue.push_back(op);
    ahb_queue_id.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    while (ahb_completed <= id)
      @(posedge hclk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output logic resp);
    int id;
    id = ahb_push(1'b1, addr, data, HSIZE_WORD);
    ahb_wait(id);
    resp = log_resp[id % AHB_LOG];
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output logic resp);
    int id;
    id = ahb_push(1'b0, addr, 32'h0, HSIZE_WORD);
    ahb_wait(id);
    data = log_rdata[id % AHB_LOG];
    resp = log_resp[id % AHB_LOG];
  endtask

  task automatic write_ok(logic [11:0] addr, logic [31:0] data);
    logic resp;
    ahb_write(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("write of %h to 0x%h got ERROR", data, addr));
  endtask

  task automatic read_check(logic [11:0] addr, logic [31:0] want, logic [31:0] mask, string what);
    logic [31:0] data;
    logic        resp;
    ahb_read(addr, data, resp);
    if (resp !== 1'b0)
      fail($sformatf("read of %s (0x%h) got ERROR", what, addr));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("%s (0x%h) reads %h, expected %h under mask %h", what, addr, data, want, mask));
  endtask

  task automatic expect_error(bit write, logic [11:0] addr, logic [2:0] size, string what);
    int id;
    id = ahb_push(write, addr, 32'h5a5a_0000 | 32'(addr), size);
    ahb_wait(id);
    if (log_resp[id % AHB_LOG] !== 1'b1)
      fail($sformatf("%s at 0x%h size %0d got OKAY, expected ERROR", what, addr, size));
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER BLOCK MODEL
  logic [31:0] model_scratch;
  logic [31:0] model_slope;               // the block's own copy

  // Shadow copies are refreshed at least every 24 hclk cycles, so a read 64 cycles after the
  // traffic stops sees the final counts.
  task automatic check_counters(string when);
    logic [31:0] data;
    logic        resp;
    hclk_cycles(64);
    read_check(REG_EDGES, 32'(model_edges), 32'hffff_ffff, {"EDGES ", when});
    read_check(REG_BAD_EDGES, 32'(model_bad_edges), 32'hffff_ffff, {"BAD_EDGES ", when});
    read_check(REG_BAD_BEATS, 32'(model_bad_beats), 32'hffff_ffff, {"BAD_BEATS ", when});
    read_check(REG_BATCHES, 32'(model_batches), 32'hffff_ffff, {"BATCHES ", when});
    read_check(REG_RESULTS, 32'(model_results), 32'hffff_ffff, {"RESULTS ", when});
    read_check(REG_STATUS, {27'd0, 1'b0, 1'b0, model_sticky, 1'b0, 1'b0}, 32'h0000_001f, {"STATUS ", when});
  endtask

  // RESET SEQUENCER
  task automatic core_reset_begin();
    rst_n = 1'b0;
    core_fall_cycle = cycle;
    stop_ingress();
    drop_results();
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    clear_counter_model();
    seen_source = 1'b0;
    batch_has_source = 1'b0;
  endtask

  task automatic fabric_reset_begin();
    hrst_n = 1'b0;
    fabric_fall_hcycle = hcycle;
  endtask

  task automatic fabric_reset_end();
    hrst_n = 1'b1;
    fabric_rise_hcycle = hcycle;
    model_scratch = 32'h0;
    model_slope = SLOPE_RESET;
  endtask

  task automatic reset_both(real length_ns);
    core_reset_begin();
    fabric_reset_begin();
    #(length_ns);
    core_reset_end();
    fabric_reset_end();
  endtask

  task automatic wait_in_ready(string when);
    longint start;
    start = cycle;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("in_ready still low 2000 cycles %s", when));
        return;
      end
    end
  endtask

  // WATCHDOG
  initial begin : watchdog
    longint limit;
    limit = 150000;
    forever begin
      @(posedge clk);
      if (watchdog_cycles > 0)
        limit = watchdog_cycles;
      if (cycle > limit || (started && cycle - last_progress > 20000)) begin
        fail($sformatf("watchdog: cycle %0d, %0d since progress; ingress beat %0d of %0d, in_valid %b in_ready %b, egress destination %0d of %0d batches, out_valid %b, AHB %0d of %0d",
                       cycle, cycle - last_progress, play_next, play_end, in_valid, in_ready,
                       egress_dest, expect_block.size(), out_valid, ahb_completed, ahb_issued));
        $display("BENCH FAIL");
        $finish;
      end
      if (errors >= MAX_ERRORS) begin
        $display("stopped after %0d errors", errors);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // INGRESS ACCOUNTING
  // Cycles at the ingress port, counted from time 0 and read where each edge
  // phase opens and closes. The bench sees only the ports, so a cycle with
  // in_valid high and in_ready low is put down to the beat at the head of the
  // ingress buffer, two beats ahead of the one presented.
  localparam int TALLY_TAKEN = 0;
  localparam int TALLY_IDLE  = 1;
  localparam int TALLY_STALL = 2;         // then one entry per head kind
  localparam int HEAD_KINDS  = 5;         // source, edges (up to six), edges (over six), scores, end
  localparam int TALLIES     = TALLY_STALL + HEAD_KINDS;

  longint tally [TALLIES];
  longint tally_open [0:MAX_BATCHES-1][TALLIES];
  longint tally_close [0:MAX_BATCHES-1][TALLIES];
  int     beat_open [0:MAX_BATCHES-1];    // next beat to present when the edge phase opens
  longint end_taken_cycle [0:MAX_BATCHES-1];

  function automatic int head_kind(logic [255:0] beat);
    case (beat[255:254])
      2'd0:    return 0;
      2'd1:    return beat[227:224] > 4'd6 ? 2 : 1;
      2'd2:    return 3;
      default: return 4;
    endcase
  endfunction

  function automatic int batch_of_beat(int index);
    for (int b = 0; b < batch_count; b++)
      if (index >= first_beat(b) && index < first_beat(b) + beat_count(b))
        return b;
    return -1;
  endfunction

  always @(posedge clk) begin : ingress_tally
    int batch;
    if (started && rst_n === 1'b1) begin
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        tally[TALLY_TAKEN]++;
        batch = batch_of_beat(presented);
        if (in_data[255:254] == 2'd3 && batch >= 0)
          end_taken_cycle[batch] = cycle;
      end else if (in_valid === 1'b1) begin
        tally[TALLY_STALL + (presented >= 2 ? head_kind(beats[presented - 2]) : 0)]++;
      end else begin
        tally[TALLY_IDLE]++;
      end
    end
  end

  function automatic void tally_opens(int batch);
    if (batch < MAX_BATCHES) begin
      tally_open[batch] = tally;
      beat_open[batch] = play_next;
    end
  endfunction

  function automatic void tally_closes(int batch);
    tally_close[batch] = tally;
  endfunction

  task automatic report_ingress(string prefix, int batch);
    string  label;
    int     sources;
    int     edge_beats;
    int     long_beats;
    int     score_beats;
    int     early;
    longint span [TALLIES];
    label = prefix.len() > 1 ? {prefix.substr(0, prefix.len() - 2), " "} : "";
    sources = 0;
    edge_beats = 0;
    long_beats = 0;
    score_beats = 0;
    for (int i = first_beat(batch); i < first_beat(batch) + beat_count(batch); i++) begin
      case (head_kind(beats[i]))
        0: sources++;
        1: edge_beats++;
        2: begin
          edge_beats++;
          long_beats++;
        end
        3: score_beats++;
        default: ;
      endcase
    end
    for (int k = 0; k < TALLIES; k++)
      span[k] = tally_close[batch][k] - tally_open[batch][k];
    early = beat_open[batch] - first_beat(batch);
    early = early < 0 ? 0 : early > beat_count(batch) ? beat_count(batch) : early;
    $display("- %sbatch %0d ingress: %0d source beats, %0d edge beats (%0d of more than six edges), %0d score beats, %0d.%02d beats a source, %0d beats taken before the edge phase",
             label, batch, sources, edge_beats, long_beats, score_beats,
             (sources + edge_beats) / (sources > 0 ? sources : 1),
             ((sources + edge_beats) * 100 / (sources > 0 ? sources : 1)) % 100, early);
    $display("- %sbatch %0d edge phase %0d cycles: %0d beats taken, %0d cycles with in_valid high and in_ready low, %0d cycles with no beat presented",
             label, batch, edge_phase(batch), span[TALLY_TAKEN],
             span[TALLY_STALL] + span[TALLY_STALL + 1] + span[TALLY_STALL + 2] + span[TALLY_STALL + 3] + span[TALLY_STALL + 4],
             span[TALLY_IDLE]);
    $display("- %sbatch %0d in_ready low behind a beat of kind: source %0d, edges %0d, edges over six %0d, scores %0d, end %0d",
             label, batch, span[TALLY_STALL], span[TALLY_STALL + 1], span[TALLY_STALL + 2],
             span[TALLY_STALL + 3], span[TALLY_STALL + 4]);
    $display("- %sbatch %0d end beat taken at cycle %0d of the edge phase, first result %0d cycles later",
             label, batch, end_taken_cycle[batch] - last_taken_cycle[batch - 1],
             first_valid_cycle[batch] - end_taken_cycle[batch]);
  endtask

  // THROUGHPUT
  // The edge phase of batch b runs from the cycle the last result of batch b-1 is taken to the
  // first result of batch b, so only batches that follow another one back to back are measured.
  function automatic longint edge_phase(int batch);
    return first_valid_cycle[batch] - last_taken_cycle[batch - 1];
  endfunction

  task automatic report_rate(string prefix, int first, int last_batch);
    longint edges;
    longint cycles;
    longint whole;
    longint turnaround;
    edges = 0;
    cycles = 0;
    whole = 0;
    turnaround = 0;
    for (int b = first; b <= last_batch; b++) begin
      edges += edges_of(b);
      cycles += edge_phase(b);
      whole += last_taken_cycle[b] - last_taken_cycle[b - 1];
      turnaround += last_taken_cycle[b] - first_valid_cycle[b] + 1;
      $display("batch %0d: %0d edges, edge phase %0d cycles, turnaround %0d cycles", b, edges_of(b),
               edge_phase(b), last_taken_cycle[b] - first_valid_cycle[b] + 1);
      report_ingress(prefix, b);
    end
    if (cycles <= 0) begin
      fail($sformatf("%sedges_per_kcycle: no edge phase measured", prefix));
      return;
    end
    $display("FIGURE %sedges_per_kcycle %0d", prefix, (edges * 1000) / cycles);
    $display("FIGURE %sturnaround_cycles %0d", prefix, turnaround / (last_batch - first + 1));
    $display("FIGURE %sbatch_edges_per_kcycle %0d", prefix, (edges * 1000) / whole);
  endtask

  // COMMON STEPS
  task automatic wait_beat(int index);
    while (play_next < index && play_next < play_end)
      @(posedge clk);
  endtask

  // Until the egress has taken `batches` whole batches and `dest` beats of the next one.
  task automatic wait_taken(int batches, int dest);
    while (egress_batches < batches || (egress_batches == batches && egress_dest < dest)) begin
      @(posedge clk);
      if (expect_block.size() == 0)
        return;
    end
  endtask

  function automatic int first_source(int batch);
    for (int i = first_beat(batch); i < first_beat(batch) + beat_count(batch); i++)
      if (beats[i][255:254] == 2'd0)
        return i;
    return first_beat(batch);
  endfunction

  task automatic run_batches(int first, int last_batch);
    for (int b = first; b <= last_batch; b++)
      expect_results(b);
    play_range(first, last_batch);
    wait_played();
    wait_results();
  endtask

  task automatic hold_reset_until(real release_ns);
    if (release_ns > $realtime)
      #(release_ns - $realtime);
  endtask

  task automatic delay_fraction(int stream, real span);
    #((random_below(stream, 1000) + 1) * span / 1001.0);
  endtask

  // Present a transfer so that the first rising hclk edge after hrst_n rises takes its address phase.
  task automatic fabric_release_with(bit write, logic [11:0] addr, logic [31:0] data, output int id);
    if (random_below(RNG_RESET, 2) == 0) begin
      @(posedge hclk);
      #(0.05);
      id = ahb_push(write, addr, data, HSIZE_WORD);
      @(negedge hclk);
      delay_fraction(RNG_RESET, HCLK_PERIOD / 2.0 - 0.05);
      fabric_reset_end();
    end else begin
      @(posedge hclk);
      delay_fraction(RNG_RESET, HCLK_PERIOD / 2.0 - 0.05);
      fabric_reset_end();
      id = ahb_push(write, addr, data, HSIZE_WORD);
    end
  endtask

  // A core-bound write may meet ERROR until the register block sees the core leave its reset.
  task automatic write_until_taken(logic [11:0] addr, logic [31:0] data, string what);
    int id;
    int tries;
    id = ahb_push(1'b1, addr, data, HSIZE_WORD);
    ahb_wait(id);
    tries = 1;
    while (log_resp[id % AHB_LOG] === 1'b1 && tries < 40) begin
      hclk_cycles(1);
      id = ahb_push(1'b1, addr, data, HSIZE_WORD);
      ahb_wait(id);
      tries++;
    end
    if (log_resp[id % AHB_LOG] !== 1'b0)
      fail($sformatf("%s: still ERROR after %0d tries", what, tries));
    else
      $display("%s: taken at try %0d", what, tries);
  endtask

  // WORKLOAD AND TRAFFIC SHAPES
  task automatic run_workload();
    watchdog_cycles = 200000;
    wait_in_ready("after the first reset");
    run_batches(0, batch_count - 1);
    report_rate("", 1, batch_count - 1);
    $display("FIGURE power_from_ns %0.1f", last_taken_ns[0]);
    $display("FIGURE power_to_ns %0.1f", last_taken_ns[batch_count - 1]);
    check_counters("after the workload");
  endtask

  task automatic run_hot();
    wait_in_ready("after the first reset");
    run_batches(0, batch_count - 1);
    report_rate("hot_", 1, batch_count - 1);
    check_counters("after the hot batches");
  endtask

  task automatic run_degree();
    wait_in_ready("after the first reset");
    run_batches(0, batch_count - 1);
    report_rate("degree64_", 1, 1);
    report_rate("mixed_", 2, 2);
    report_rate("dealer_", 3, 3);
    check_counters("after the degree batches");
  endtask

  task automatic run_starve();
    wait_in_ready("after the first reset");
    run_batches(0, batch_count - 1);
    check_counters("after the starved batch ends");
  endtask

  task automatic run_egress();
    wait_in_ready("after the first reset");
    ready_mode = 2;
    ready_percent = 35;
    gap_percent = 25;
    run_batches(0, batch_count - 1);
    check_counters("after egress back-pressure");
  endtask

  task automatic run_special();
    wait_in_ready("after the first reset");
    ready_mode = 1;
    ready_percent = 80;
    run_batches(0, batch_count - 1);
    check_counters("after the special values");
  endtask

  // REGISTER MAP
  task automatic run_ahb();
    logic [31:0] data;
    logic        resp;
    logic [31:0] value;
    logic [31:0] slope_final;
    logic [31:0] slope_lost;
    logic [11:0] unmapped [$];
    int          id [0:9];
    int          polls;
    bit          seen_busy;
    longint      edges_read;

    wait_in_ready("after the first reset");

    // IDENTITY AND RESET VALUES
    ahb_read(REG_ID, data, resp);
    if (resp !== 1'b0 || data[31:8] !== {16'h4741, 8'(LANES)})
      fail($sformatf("ID reads %h (resp %b), expected 4741 and the lane count", data, resp));
    revision = int'(data[7:0]);
    if (revision > 1)
      fail($sformatf("ID revision %0d is neither base nor final", revision));
    read_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after reset");
    read_check(REG_SLOPE, SLOPE_RESET, 32'hffff_ffff, "SLOPE after reset");
    read_check(REG_STATUS, 32'h0, 32'h0000_001f, "STATUS when idle");
    for (int i = 0; i < 4; i++) begin
      value = random32(RNG_MAIN);
      write_ok(REG_SCRATCH, value);
      read_check(REG_SCRATCH, value, 32'hffff_ffff, "SCRATCH");
      model_scratch = value;
    end

    // UNMAPPED ADDRESSES AND SIZES
    unmapped = '{12'h00c, 12'h018, 12'h01c, 12'h034, 12'h038, 12'h0fc, 12'h140, 12'h200, 12'hffc,
                 12'h001, 12'h006, 12'h013};
    if (revision == 0) begin
      unmapped.push_back(12'h100);
      unmapped.push_back(12'h13c);
    end
    foreach (unmapped[i]) begin
      expect_error(1'b0, unmapped[i], HSIZE_WORD, "read of an unmapped address");
      expect_error(1'b1, unmapped[i], HSIZE_WORD, "write to an unmapped address");
    end
    foreach (id[i])
      id[i] = 0;
    for (int size = 0; size < 8; size++) begin
      if (size == HSIZE_WORD)
        continue;
      expect_error(1'b0, REG_ID, 3'(size), "read of ID with a size other than word");
      expect_error(1'b1, REG_SCRATCH, 3'(size), "write to SCRATCH with a size other than word");
      expect_error(1'b1, REG_SLOPE, 3'(size), "write to SLOPE with a size other than word");
    end
    read_check(REG_SCRATCH, model_scratch, 32'hffff_ffff, "SCRATCH after refused writes");
    read_check(REG_SLOPE, SLOPE_RESET, 32'hffff_ffff, "SLOPE after refused writes");

    // BACK-TO-BACK CORE-BOUND TRANSFERS
    // The second write waits for the first handshake, and reads are answered at once from the block.
    slope_lost = slope_of(0, 1);
    slope_final = slope_of(0, 0);
    id[0] = ahb_push(1'b1, REG_SLOPE, slope_lost, HSIZE_WORD);
    id[1] = ahb_push(1'b0, REG_STATUS, 32'h0, HSIZE_WORD);
    id[2] = ahb_push(1'b1, REG_SLOPE, slope_final, HSIZE_WORD);
    id[3] = ahb_push(1'b0, REG_SLOPE, 32'h0, HSIZE_WORD);
    id[4] = ahb_push(1'b0, REG_SCRATCH, 32'h0, HSIZE_WORD);
    id[5] = ahb_push(1'b0, REG_ID, 32'h0, HSIZE_WORD);
    id[6] = ahb_push(1'b1, REG_CONTROL, 32'h0, HSIZE_WORD);
    id[7] = ahb_push(1'b1, REG_SLOPE, slope_final, HSIZE_WORD);
    id[8] = ahb_push(1'b0, REG_SLOPE, 32'h0, HSIZE_WORD);
    id[9] = ahb_push(1'b0, REG_STATUS, 32'h0, HSIZE_WORD);
    ahb_wait(id[9]);
    for (int i = 0; i < 10; i++)
      if (log_resp[id[i] % AHB_LOG] !== 1'b0)
        fail($sformatf("back-to-back transfer %0d got ERROR", i));
    if (log_rdata[id[1] % AHB_LOG][1] !== 1'b1)
      fail("STATUS[1] not set right after a core-bound write");
    if (log_waits[id[2] % AHB_LOG] == 0)
      fail("second core-bound write did not wait for the first handshake");
    if (log_rdata[id[3] % AHB_LOG] !== slope_final || log_waits[id[3] % AHB_LOG] != 0)
      fail($sformatf("SLOPE read behind a pending write: %h after %0d waits, expected %h at once",
                     log_rdata[id[3] % AHB_LOG], log_waits[id[3] % AHB_LOG], slope_final));
    if (log_rdata[id[4] % AHB_LOG] !== model_scratch || log_waits[id[4] % AHB_LOG] != 0)
      fail("SCRATCH read behind a pending write was not answered at once");
    if (log_rdata[id[5] % AHB_LOG][31:8] !== {16'h4741, 8'(LANES)} || log_waits[id[5] % AHB_LOG] != 0)
      fail("ID read behind a pending write was not answered at once");
    if (log_rdata[id[8] % AHB_LOG] !== slope_final)
      fail($sformatf("SLOPE reads %h, expected %h", log_rdata[id[8] % AHB_LOG], slope_final));
    hclk_cycles(2 * WAIT_BOUND);
    read_check(REG_STATUS, 32'h0, 32'h0000_0002, "STATUS[1] after the handshakes");
    model_slope = slope_final;

    // BATCH WITH OTHER TRAFFIC ON THE BUS
    expect_results(0);
    play(0);
    polls = 0;
    seen_busy = 1'b0;
    while (!seen_busy && polls < 300) begin
      ahb_read(REG_STATUS, data, resp);
      seen_busy = data[3] === 1'b1;
      polls++;
    end
    if (!seen_busy)
      fail("STATUS[3] never read 1 during batch 0");
    other_percent = 30;
    edges_read = 0;
    while (expect_block.size() > 0) begin
      ahb_read(REG_EDGES, data, resp);
      if (resp !== 1'b0 || longint'(data) < edges_read)
        fail($sformatf("EDGES went from %0d to %0d during a batch", edges_read, data));
      edges_read = longint'(data);
      value = random32(RNG_MAIN);
      write_ok(REG_SCRATCH, value);
      model_scratch = value;
      hclk_cycles(random_below(RNG_MAIN, 20));
    end
    other_percent = 0;
    check_counters("after batch 0");

    // COUNTER CLEAR
    write_ok(REG_CONTROL, 32'h1);
    clear_counter_model();
    check_counters("after CONTROL [0] was written");

    // WRITES TO READ-ONLY REGISTERS CHANGE NOTHING
    id[0] = ahb_push(1'b1, REG_ID, 32'h0, HSIZE_WORD);
    id[1] = ahb_push(1'b1, REG_EDGES, 32'h1234, HSIZE_WORD);
    id[2] = ahb_push(1'b1, REG_STATUS, 32'h1f, HSIZE_WORD);
    id[3] = ahb_push(1'b0, REG_CONTROL, 32'h0, HSIZE_WORD);
    ahb_wait(id[3]);
    read_check(REG_ID, {16'h4741, 8'(LANES), 8'(revision)}, 32'hffff_ffff, "ID after a write");
    check_counters("after writes to read-only registers");

    // RELATION TABLE
    if (revision == 1) begin
      for (int i = 0; i < 16; i++) begin
        read_check(REG_REL_TABLE + 12'(4 * i), REL_RESET, 32'hffff_ffff, "REL_TABLE after reset");
        value = random32(RNG_MAIN);
        write_ok(REG_REL_TABLE + 12'(4 * i), value);
        read_check(REG_REL_TABLE + 12'(4 * i), value, 32'hffff_ffff, "REL_TABLE");
        write_ok(REG_REL_TABLE + 12'(4 * i), REL_RESET);
      end
    end

    // SECOND BATCH
    expect_results(1);
    play(1);
    wait_played();
    wait_results();
    read_check(REG_SLOPE, model_slope, 32'hffff_ffff, "SLOPE at the end");
    read_check(REG_SCRATCH, model_scratch, 32'hffff_ffff, "SCRATCH at the end");
    check_counters("after batch 1");
  endtask

  // BAD INPUT
  task automatic run_errors();
    wait_in_ready("after the first reset");
    ready_mode = 1;
    ready_percent = 70;
    expect_results(0);
    play(0);
    wait_played();
    wait_results();
    if (!model_sticky || model_bad_edges == 0 || model_bad_beats == 0)
      fail("the first batch of the case holds no bad edge or bad beat");
    check_counters("after the batch with bad input");
    write_ok(REG_CONTROL, 32'h1);
    clear_counter_model();
    check_counters("after CONTROL [0] was written");
    run_batches(1, 1);
    check_counters("after a clean batch");
    run_batches(2, batch_count - 1);
    check_counters("after batches that end in bad edges");
  endtask

  // CONFIGURATION AT BATCH BOUNDARIES
  task automatic run_config();
    int base;
    int id [0:1];
    wait_in_ready("after the first reset");
    base = egress_batches;
    for (int b = 0; b < batch_count; b++)
      expect_results(b);
    play_range(0, batch_count - 1);

    // one write in the middle of batch 0, once its first source beat has opened the batch
    wait_beat(first_source(0) + 1);
    clk_cycles(100);
    write_ok(REG_SLOPE, slope_of(0, 0));

    // two writes back to back in batch 1
    wait_taken(base + 1, 0);
    clk_cycles(150);
    id[0] = ahb_push(1'b1, REG_SLOPE, slope_of(1, 0), HSIZE_WORD);
    id[1] = ahb_push(1'b1, REG_SLOPE, slope_of(1, 1), HSIZE_WORD);
    ahb_wait(id[1]);
    if (log_resp[id[0] % AHB_LOG] !== 1'b0 || log_resp[id[1] % AHB_LOG] !== 1'b0)
      fail("back-to-back SLOPE writes got ERROR");

    // one write that reaches the core close to the boundary of batches 2 and 3
    wait_taken(base + 2, 760);
    clk_cycles(random_below(RNG_MAIN, 120));
    write_ok(REG_SLOPE, slope_of(2, 0));

    wait_played();
    wait_results();
    read_check(REG_SLOPE, slope_of(2, 0), 32'hffff_ffff, "SLOPE at the end");
    check_counters("after the configuration changes");
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic run_reset_core();
    logic [31:0] scratch_value;
    logic [31:0] status_before;
    logic        resp;
    int          id;
    int          base;
    real         fall_ns;
    real         length_ns;

    wait_in_ready("after the first reset");
    ready_mode = 1;
    ready_percent = 70;

    // reset in the edge phase of batch 0, with a core-bound write pending
    play(0);
    wait_beat(first_beat(0) + beat_count(0) / 2);
    clk_cycles(random_below(RNG_RESET, 200));
    id = ahb_push(1'b1, REG_SLOPE, 32'h0000_3f80, HSIZE_WORD);
    ahb_wait(id);
    hclk_cycles(random_below(RNG_RESET, 4));
    delay_fraction(RNG_RESET, clk_period);
    core_reset_begin();
    fall_ns = $realtime;
    length_ns = reset_min_ns + 40.0 + real'(random_below(RNG_RESET, 20));
    play(1);
    hclk_cycles(6);
    read_check(REG_STATUS, 32'h1, 32'h1, "STATUS[0] in a core reset");
    expect_error(1'b1, REG_SLOPE, HSIZE_WORD, "SLOPE write in a core reset");
    expect_error(1'b0, REG_SLOPE, HSIZE_WORD, "SLOPE read in a core reset");
    expect_error(1'b1, REG_CONTROL, HSIZE_WORD, "CONTROL write in a core reset");
    scratch_value = random32(RNG_MAIN);
    write_ok(REG_SCRATCH, scratch_value);
    read_check(REG_SCRATCH, scratch_value, 32'hffff_ffff, "SCRATCH in a core reset");
    if ($realtime - fall_ns > length_ns)
      fail("core reset checks took longer than the reset");
    hold_reset_until(fall_ns + length_ns);

    // first cycle after: ingress beat already presented, and a SLOPE write
    core_reset_end();
    expect_results(1);
    write_until_taken(REG_SLOPE, slope_of(1, 0), "SLOPE write right after the core reset");
    wait_in_ready("after a core reset in the edge phase");
    wait_played();
    wait_results();

    // reset in the sweep of batch 2 at minimum length
    base = egress_batches;
    expect_results(2);
    play(2);
    wait_taken(base, 200 + random_below(RNG_RESET, 400));
    delay_fraction(RNG_RESET, clk_period);
    core_reset_begin();
    play(3);
    #(reset_min_ns);
    core_reset_end();
    expect_results(3);
    wait_in_ready("after a core reset in the sweep");
    wait_played();
    wait_results();

    // the register block keeps its own copies
    read_check(REG_SLOPE, slope_of(1, 0), 32'hffff_ffff, "SLOPE after core resets");
    read_check(REG_SCRATCH, scratch_value, 32'hffff_ffff, "SCRATCH after core resets");
    check_counters("after the core resets");

    // The copies keep their last values through a core reset. Each reset falls at a random
    // point of the status handshake, once the counts of a lone source beat have settled.
    for (int i = 0; i < IDLE_RESETS; i++) begin
      play(batch_count - 1);
      wait_played();
      hclk_cycles(40 + random_below(RNG_RESET, 24));
      ahb_read(REG_STATUS, status_before, resp);
      delay_fraction(RNG_RESET, clk_period);
      core_reset_begin();
      fall_ns = $realtime;
      hclk_cycles(6 + random_below(RNG_RESET, 4));
      read_check(REG_EDGES, 32'(model_edges), 32'hffff_ffff, "EDGES in a core reset");
      read_check(REG_BAD_EDGES, 32'(model_bad_edges), 32'hffff_ffff, "BAD_EDGES in a core reset");
      read_check(REG_BAD_BEATS, 32'(model_bad_beats), 32'hffff_ffff, "BAD_BEATS in a core reset");
      read_check(REG_STATUS, {27'd0, 1'b0, status_before[3], model_sticky, 2'b01}, 32'h0000_001f,
                 "STATUS in a core reset");
      hold_reset_until(fall_ns + reset_min_ns);
      core_reset_end();
      wait_in_ready("after a core reset from idle");
    end
    check_counters("after the core resets from idle");
  endtask

  // FABRIC RESET IN MID-TRAFFIC
  task automatic run_reset_fabric();
    logic [31:0] value;
    int          id;
    int          base;
    real         fall_ns;

    wait_in_ready("after the first reset");
    base = egress_batches;
    for (int b = 0; b < batch_count; b++)
      expect_results(b);
    play_range(0, batch_count - 1);

    // reset in the edge phase of batch 0, with a core-bound write in flight
    wait_beat(first_beat(0) + beat_count(0) / 2);
    id = ahb_push(1'b1, REG_SLOPE, 32'h0000_3f00, HSIZE_WORD);
    ahb_wait(id);
    hclk_cycles(random_below(RNG_RESET, 8));
    delay_fraction(RNG_RESET, HCLK_PERIOD);
    fabric_reset_begin();
    fall_ns = $realtime;
    hclk_cycles(RESET_GRACE + 1);
    id = ahb_push(1'b1, REG_SCRATCH, 32'hdead_beef, HSIZE_WORD);
    ahb_wait(id);
    id = ahb_push(1'b1, REG_SLOPE, 32'h0000_4000, HSIZE_WORD);
    ahb_wait(id);
    hold_reset_until(fall_ns + reset_min_ns + real'(random_below(RNG_RESET, 30)));

    // first cycle after: a SLOPE write, held and then performed
    fabric_release_with(1'b1, REG_SLOPE, slope_of(0, 0), id);
    ahb_wait(id);
    if (log_resp[id % AHB_LOG] !== 1'b0)
      fail("SLOPE write in the first cycle after hrst_n got ERROR");
    $display("SLOPE write after hrst_n waited %0d hclk cycles", log_waits[id % AHB_LOG]);
    model_slope = slope_of(0, 0);
    read_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH written while hrst_n was low");
    read_check(REG_SLOPE, slope_of(0, 0), 32'hffff_ffff, "SLOPE written right after hrst_n");
    value = random32(RNG_MAIN);
    write_ok(REG_SCRATCH, value);
    read_check(REG_SCRATCH, value, 32'hffff_ffff, "SCRATCH");

    // reset in the sweep of batch 1 at minimum length, with egress back-pressure
    ready_mode = 1;
    ready_percent = 50;
    wait_taken(base + 1, 300);
    fabric_reset_begin();
    #(reset_min_ns);
    fabric_release_with(1'b0, REG_ID, 32'h0, id);
    ahb_wait(id);
    if (log_resp[id % AHB_LOG] !== 1'b0 || log_rdata[id % AHB_LOG][31:8] !== {16'h4741, 8'(LANES)})
      fail($sformatf("ID read in the first cycle after hrst_n: %h, resp %b",
                     log_rdata[id % AHB_LOG], log_resp[id % AHB_LOG]));
    read_check(REG_SCRATCH, 32'h0, 32'hffff_ffff, "SCRATCH after hrst_n");

    wait_played();
    wait_results();
    check_counters("after the fabric resets");
  endtask

  // MINIMUM-LENGTH RESETS
  // Each reset pin alone and both together, with the pins falling in each hclk cycle of a
  // core-bound handshake and the traffic at a random point of a batch.
  task automatic run_reset_min();
    int          kind;
    int          offset;
    int          id;
    logic [31:0] value;

    wait_in_ready("after the first reset");
    other_percent = 20;
    for (int i = 0; i < 3 * (WAIT_BOUND + 1); i++) begin
      kind = i % 3;
      offset = i / 3;
      ready_mode = random_below(RNG_RESET, 2);
      ready_percent = 50;
      if (expect_block.size() == 0) begin
        expect_results(0);
        play(0);
      end
      clk_cycles(random_below(RNG_RESET, 1200));
      id = ahb_push(1'b1, REG_SLOPE, SLOPE_RESET, HSIZE_WORD);
      ahb_wait(id);
      hclk_cycles(offset);
      delay_fraction(RNG_RESET, HCLK_PERIOD);
      if (kind != 1) begin
        core_reset_begin();
        expect_results(0);
        play(0);
      end
      if (kind != 0)
        fabric_reset_begin();
      #(reset_min_ns);
      if (kind != 1)
        core_reset_end();
      if (kind != 0)
        fabric_reset_end();
      value = random32(RNG_MAIN);
      id = ahb_push(1'b1, REG_SCRATCH, value, HSIZE_WORD);
      ahb_wait(id);
      if (log_resp[id % AHB_LOG] !== 1'b0)
        fail($sformatf("SCRATCH write after reset kind %0d got ERROR", kind));
      read_check(REG_SCRATCH, value, 32'hffff_ffff, "SCRATCH after a minimum-length reset");
      read_check(REG_ID, {16'h4741, 8'(LANES), 8'h00}, 32'hffff_ff00, "ID after a minimum-length reset");
      if (kind != 1)
        wait_in_ready("after a minimum-length core reset");
      read_check(REG_STATUS, 32'h0, 32'h1, "STATUS[0] after a minimum-length reset");
    end
    other_percent = 0;
    wait_played();
    wait_results();
    check_counters("after the minimum-length resets");
  endtask

  // MAIN
  initial begin : main
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_name));
    clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period));
    reset_min_ns = 16.0 * clk_period > 8.0 * HCLK_PERIOD ? 16.0 * clk_period : 8.0 * HCLK_PERIOD;
    seed_streams(seed);

    errors = 0;
    started = 1'b0;
    watchdog_cycles = 0;
    last_progress = 0;
    cycle = 0;
    hcycle = 0;
    revision = 0;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    core_fall_cycle = 0;
    core_rise_cycle = 0;
    fabric_fall_hcycle = 0;
    fabric_rise_hcycle = 0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    play_next = 0;
    play_end = 0;
    presented = -1;
    gap_percent = 0;
    beat_taken = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    stall_left = 0;
    egress_dest = 0;
    egress_batches = 0;
    held_valid = 1'b0;
    batch_first_seen = 1'b0;
    alternative_seen = 1'b0;
    primary_miss = 1'b0;
    alternative_miss = 1'b0;
    ahb_issued = 0;
    ahb_completed = 0;
    address_op = idle_op();
    address_id = -1;
    data_op = idle_op();
    data_id = -1;
    data_waits = 0;
    ahb_advance = 1'b0;
    error_first = 1'b0;
    other_wait_left = 0;
    other_ready = 1'b1;
    other_percent = 0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hwdata = '0;
    clear_counter_model();
    seen_source = 1'b0;
    batch_has_source = 1'b0;
    model_scratch = 32'h0;
    model_slope = SLOPE_RESET;
    for (int k = 0; k < TALLIES; k++)
      tally[k] = 0;
    for (int b = 0; b < MAX_BATCHES; b++) begin
      first_valid_cycle[b] = 0;
      last_taken_cycle[b] = 0;
      last_taken_ns[b] = 0.0;
      end_taken_cycle[b] = 0;
      beat_open[b] = 0;
      for (int k = 0; k < TALLIES; k++) begin
        tally_open[b][k] = 0;
        tally_close[b][k] = 0;
      end
    end

    $display("test %s, seed %0d, clk period %0.3f ns, minimum reset %0.3f ns", test_name, seed,
             clk_period, reset_min_ns);
    load_case();

    // Every run starts from the power-up state with both resets at their minimum length.
    #(reset_min_ns);
    core_reset_end();
    fabric_reset_end();
    started = 1'b1;
    last_progress = cycle;

    case (test_name)
      "workload":      run_workload();
      "hot":           run_hot();
      "degree":        run_degree();
      "starve":        run_starve();
      "egress":        run_egress();
      "ahb":           run_ahb();
      "errors":        run_errors();
      "special":       run_special();
      "config":        run_config();
      "reset_core":    run_reset_core();
      "reset_fabric":  run_reset_fabric();
      "reset_min":     run_reset_min();
      default:         fail({"unknown test ", test_name});
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
