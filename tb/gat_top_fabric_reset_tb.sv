// Testbench of gat_top: a configuration word kept during the tiles' clear, with and without a fabric reset before the clear ends.
`timescale 1ns / 1ps

module gat_top_fabric_reset_tb;

  // SIZES AND LIMITS
  localparam int  LANES        = gat_pkg::SIZE_LANES;
  localparam int  DESTS        = 768;
  localparam int  MAX_BEATS    = 64;
  localparam int  MAX_BLOCKS   = 3;
  localparam int  META_WORDS   = 6;
  localparam int  POLL_LIMIT   = 200;     // STATUS reads before a poll gives up
  localparam real HCLK_PERIOD  = 1.25;
  localparam real TIME_LIMIT   = 20000.0; // ns

  // REGISTER MAP
  localparam logic [11:0] REG_ID        = 12'h000;
  localparam logic [11:0] REG_STATUS    = 12'h008;
  localparam logic [11:0] REG_SLOPE     = 12'h010;
  localparam logic [11:0] REG_REL_TABLE = 12'h100;
  localparam logic [31:0] REL_RESET     = 32'h3f80_0000;

  // BLOCKS OF THE CASE
  localparam int BLOCK_WRITTEN = 0;       // SLOPE 1.0, neutral table
  localparam int BLOCK_RESET   = 1;       // reset slope, neutral table
  localparam int BLOCK_TABLE   = 2;       // reset slope, one entry written (final revision)

  // PORTS
  logic                clk;
  logic                rst_n;
  logic                hclk;
  logic                hrst_n;
  logic                in_valid;
  logic                in_ready;
  logic [255:0]        in_data;
  logic                out_valid;
  logic                out_ready;
  logic [16*LANES-1:0] out_data;
  logic                out_last;
  logic                ahb_hsel;
  logic [11:0]         ahb_haddr;
  logic [1:0]          ahb_htrans;
  logic                ahb_hwrite;
  logic [2:0]          ahb_hsize;
  logic [31:0]         ahb_hwdata;
  logic                ahb_hready;
  logic                ahb_hreadyout;
  logic                ahb_hresp;
  logic [31:0]         ahb_hrdata;
  logic                scan_en;
  logic [6:0]          scan_in;
  logic [6:0]          scan_out;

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

  assign scan_en    = 1'b0;
  assign scan_in    = '0;
  assign out_ready  = 1'b1;
  assign ahb_hready = ahb_hreadyout;      // the only slave on the bus

  // RUN STATE
  string  run_name;
  string  case_stem;
  int     errors;
  bit     fabric_pulse;                   // pulse hrst_n during the clear
  bit     table_word;                     // write REL_TABLE instead of SLOPE
  real    clk_period;
  real    reset_min_ns;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // CLOCKS
  // The fabric clock starts at a phase of its own, set by +seed.
  initial begin : core_clock
    int high_ps;
    int low_ps;
    clk_period = 0.909;
    void'($value$plusargs("period_ns=%f", clk_period));
    high_ps = $rtoi(clk_period * 500.0);
    low_ps = $rtoi(clk_period * 1000.0 + 0.5) - high_ps;
    clk = 1'b0;
    forever begin
      #(low_ps / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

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

  // CASE FILES
  logic [255:0] beats [0:MAX_BEATS-1];
  logic [255:0] expected [0:MAX_BLOCKS*DESTS-1];
  logic [31:0]  meta [0:META_WORDS-1];
  int           beat_total;
  int           block_total;
  logic [31:0]  slope_written;
  logic [31:0]  slope_reset;
  int           relation;
  logic [31:0]  relation_word;

  task automatic load_case();
    $readmemh({case_stem, "_meta.hex"}, meta);
    $readmemh({case_stem, "_in.hex"}, beats);
    $readmemh({case_stem, "_out.hex"}, expected);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_BEATS || meta[1] > MAX_BLOCKS) begin
      fail($sformatf("case files %s_*.hex missing or unreadable", case_stem));
      return;
    end
    beat_total    = int'(meta[0]);
    block_total   = int'(meta[1]);
    slope_written = meta[2];
    slope_reset   = meta[3];
    relation      = int'(meta[4]);
    relation_word = meta[5];
  endtask

  // BF16 INTERVALS
  function automatic int order16(logic [15:0] value);
    if (value[15])
      return -int'(value[14:0]) - 1;
    return int'(value[14:0]);
  endfunction

  function automatic bit lane_fits(logic [15:0] got, logic [15:0] low, logic [15:0] high);
    if ($isunknown(got))
      return 1'b0;
    if (low == high)
      return got == low;
    if (got[14:7] == 8'hff && got[6:0] != 0)
      return 1'b0;
    if (got[14:7] == 8'h00 && got[6:0] != 0)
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

  // AHB MASTER
  // One transfer at a time, driven at the falling edge, so every address
  // phase starts with the bus idle.
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'd2;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'd2;
    do
      @(posedge hclk);
    while (ahb_hready !== 1'b1);
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'd0;
    ahb_hwdata = wdata;
    do
      @(posedge hclk);
    while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, data, unused, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to 0x%h got ERROR", data, address));
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    logic error;
    ahb_transfer(1'b0, address, 32'h0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%h got ERROR", address));
  endtask

  // Reads STATUS until the field under the mask reads want.
  task automatic poll_status(logic [31:0] mask, logic [31:0] want, string what, output logic [31:0] status);
    for (int read = 0; read < POLL_LIMIT; read++) begin
      ahb_read(REG_STATUS, status);
      if ((status & mask) == want)
        return;
    end
    fail($sformatf("STATUS reads %h after %0d reads, waiting for %s", status, POLL_LIMIT, what));
  endtask

  // INGRESS
  task automatic send_batch();
    for (int beat = 0; beat < beat_total; beat++) begin
      @(negedge clk);
      in_valid = 1'b1;
      in_data = beats[beat];
      do
        @(posedge clk);
      while (in_ready !== 1'b1);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  // EGRESS CHECKER
  int  expect_block;
  int  egress_dest;
  int  written_misses;                    // destinations off the expected block
  int  reset_fits;                        // destinations that fit the reset block
  bit  collecting;
  int  first_miss;

  always @(posedge clk) begin : egress_check
    if (collecting && out_valid === 1'b1) begin
      if (out_last !== (egress_dest == DESTS - 1))
        fail($sformatf("destination %0d: out_last is %b", egress_dest, out_last));
      if (!beat_fits(out_data, expect_block, egress_dest)) begin
        if (written_misses == 0)
          first_miss = egress_dest;
        written_misses++;
        if (written_misses <= 4)
          $display("destination %0d:%s", egress_dest, beat_text(out_data, expect_block, egress_dest));
      end
      if (beat_fits(out_data, BLOCK_RESET, egress_dest) && !beat_fits(out_data, expect_block, egress_dest))
        reset_fits++;
      egress_dest++;
      if (egress_dest == DESTS)
        collecting = 1'b0;
    end else if (!collecting && out_valid === 1'b1 && rst_n === 1'b1 && errors == 0) begin
      fail("result beat with no batch outstanding");
    end
  end

  // END OF THE CLEAR
  real ready_rise_ns;
  bit  core_reset_done;

  always @(posedge in_ready)
    if (core_reset_done && ready_rise_ns == 0.0)
      ready_rise_ns = $realtime;

  // TIME LIMIT
  initial begin : time_limit
    #(TIME_LIMIT);
    fail($sformatf("time limit: %0d of %0d results taken", egress_dest, DESTS));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("PASS fabric_reset %s", run_name);
      $finish;
    end else begin
      $display("FAIL fabric_reset %s (%0d errors)", run_name, errors);
      $fatal(1, "fabric reset run %s failed", run_name);
    end
  endtask

  // SEQUENCE
  initial begin : sequence_of_run
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] address;
    logic [31:0] word;
    logic [31:0] read_back;
    real         rise_ns;
    real         fall_ns;
    int          clear_left;
    int          delay;

    run_name = "slope_fabric";
    case_stem = "tests/cases/top_fabric_reset";
    void'($value$plusargs("run=%s", run_name));
    void'($value$plusargs("case=%s", case_stem));
    delay = 0;
    void'($value$plusargs("delay=%d", delay));
    fabric_pulse = run_name == "slope_fabric" || run_name == "table_fabric";
    table_word = run_name == "table_fabric" || run_name == "table_control";
    if (!(run_name inside {"slope_fabric", "slope_control", "table_fabric", "table_control"})) begin
      fail($sformatf("unknown run %s", run_name));
      finish_run();
    end

    in_valid = 1'b0;
    in_data = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    collecting = 1'b0;
    egress_dest = 0;
    load_case();
    if (table_word && block_total <= BLOCK_TABLE)
      fail("the case has no results for a written table entry: its model has no relation table");
    if (errors != 0)
      finish_run();
    #0.01;
    reset_min_ns = 16.0 * clk_period > 8.0 * HCLK_PERIOD ? 16.0 * clk_period : 8.0 * HCLK_PERIOD;

    // START-UP
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    hrst_n = 1'b1;
    while (in_ready !== 1'b1)
      @(posedge clk);
    ahb_read(REG_ID, data);
    if (table_word && data[7:0] != 8'd1)
      fail($sformatf("ID reads %h: REL_TABLE runs need the final revision", data));
    repeat (20)
      @(posedge hclk);

    // CORE RESET
    @(negedge clk);
    rst_n = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    rise_ns = $realtime;
    ready_rise_ns = 0.0;
    core_reset_done = 1'b1;

    // KEPT WRITE DURING THE CLEAR
    poll_status(32'h1, 32'h0, "STATUS [0] at 0", status);
    address = table_word ? REG_REL_TABLE + 12'(4 * relation) : REG_SLOPE;
    word = table_word ? relation_word : slope_written;
    ahb_write(address, word);
    poll_status(32'h2, 32'h0, "STATUS [1] at 0", status);
    if (status[4] !== 1'b1 || in_ready !== 1'b0)
      fail($sformatf("the tiles' clear ended before the write was acknowledged (STATUS %h, in_ready %b)",
                     status, in_ready));
    $display("%0.3f ns: wrote %h to 0x%h, STATUS %h, %0.1f ns after rst_n rose",
             $realtime, word, address, status, $realtime - rise_ns);

    // FABRIC RESET DURING THE CLEAR
    // +delay moves the fall by whole hclk cycles, up to and past the end of
    // the clear, where the fall need not be inside it.
    if (fabric_pulse) begin
      repeat (delay)
        @(posedge hclk);
      @(negedge hclk);
      hrst_n = 1'b0;
      fall_ns = $realtime;
      #(reset_min_ns);
      hrst_n = 1'b1;
      if (delay == 0 && in_ready !== 1'b0)
        fail("the tiles' clear ended before hrst_n rose");
      $display("%0.3f ns: hrst_n low for %0.3f ns from %0d hclk cycles after the acknowledge, released with in_ready %b",
               $realtime, reset_min_ns, delay, in_ready);
    end

    // ONE BATCH
    clear_left = 0;
    while (in_ready !== 1'b1) begin
      @(posedge clk);
      clear_left++;
    end
    $display("%0.3f ns: in_ready rose %0d clk cycles later", $realtime, clear_left);
    if (fabric_pulse) begin
      if (fall_ns < ready_rise_ns)
        $display("FALL %0.3f ns before in_ready rose", ready_rise_ns - fall_ns);
      else
        $display("FALL %0.3f ns after in_ready rose", fall_ns - ready_rise_ns);
    end
    expect_block = table_word ? BLOCK_TABLE : BLOCK_WRITTEN;
    written_misses = 0;
    reset_fits = 0;
    collecting = 1'b1;
    send_batch();
    while (collecting)
      @(posedge clk);
    if (written_misses != 0)
      fail($sformatf("%0d of %0d destinations are not the results of %s (first at %0d); %0d fit the reset configuration",
                     written_misses, DESTS, table_word ? $sformatf("REL_TABLE[%0d] = %h", relation, relation_word)
                                                       : $sformatf("SLOPE %h", slope_written),
                     first_miss, reset_fits));
    else
      $display("%0d results follow the written configuration", DESTS);

    // READ-BACK
    // After hrst_n the block's own copy reads the reset value, while the
    // core keeps what it took.
    ahb_read(address, read_back);
    if (table_word)
      data = fabric_pulse ? REL_RESET : relation_word;
    else
      data = fabric_pulse ? slope_reset : slope_written;
    if (read_back !== data)
      fail($sformatf("0x%h reads %h, expected %h", address, read_back, data));
    finish_run();
  end

endmodule
