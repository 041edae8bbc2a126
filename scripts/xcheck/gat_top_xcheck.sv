// Four-state reset check of the unit netlist: every control output is known in every cycle after reset.
`timescale 1ns / 1ps

module gat_top_xcheck;

  // SIZES
  localparam int LANES         = gat_pkg::SIZE_LANES;
  localparam int MAX_BEATS     = 16384;
  localparam int MAX_BATCHES   = 16;
  localparam int META_WORDS    = 4 + 8 * MAX_BATCHES;
  localparam int RESET_CLK     = 16;                    // minimum reset length in clk cycles
  localparam int RESET_HCLK    = 8;                     // and in hclk cycles
  localparam int MAX_REPORTS   = 20;
  localparam int STATUS_EVERY  = 32;                    // hclk cycles between status reads

  // REGISTERS
  localparam logic [11:0] REG_ID      = 12'h000;
  localparam logic [11:0] REG_SCRATCH = 12'h004;
  localparam logic [11:0] REG_STATUS  = 12'h008;
  localparam logic [11:0] REG_SLOPE   = 12'h010;
  localparam logic [11:0] REG_EDGES   = 12'h020;
  localparam logic [11:0] REG_RESULTS = 12'h030;

  // AHB CODES
  localparam logic [1:0] HTRANS_IDLE   = 2'd0;
  localparam logic [1:0] HTRANS_NONSEQ = 2'd2;
  localparam logic [2:0] HSIZE_WORD    = 3'd2;

  // PORTS
  logic                clk = 1'b0;
  logic                rst_n;
  logic                hclk = 1'b0;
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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // CLOCKS
  // The fabric clock starts at an odd phase, so that no edges of the two
  // clocks meet at the start.
  real clk_period = 0.909;
  real hclk_period = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.337;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // RESET
  // Both pins fall at the start and rise together once the longer of the
  // two minimum lengths has passed, between clock edges.
  real reset_ns;

  initial begin
    reset_ns = RESET_CLK * clk_period > RESET_HCLK * hclk_period ? RESET_CLK * clk_period
                                                                 : RESET_HCLK * hclk_period;
    rst_n = 1'b0;
    hrst_n = 1'b0;
    #(reset_ns + 0.1);
    rst_n = 1'b1;
    hrst_n = 1'b1;
  end

  // CASE FILES
  string        case_name;
  logic [255:0] beats [0:MAX_BEATS-1];
  logic [31:0]  meta [0:META_WORDS-1];
  int           beat_total;

  task automatic load_case();
    string stem;
    int    last;
    stem = {"tests/cases/top_", case_name};
    $readmemh({stem, "_meta.hex"}, meta);
    $readmemh({stem, "_in.hex"}, beats);
    if ($isunknown(meta[0]) || meta[0] == 0 || meta[0] > MAX_BATCHES)
      $fatal(1, "XCHECK ERROR: case files %s_*.hex missing or unreadable", stem);
    last = 4 + 8 * (int'(meta[0]) - 1);
    beat_total = int'(meta[last]) + int'(meta[last + 1]);
  endtask

  // CONTROL OUTPUTS
  // The unit's handshake and bus-control ports from the interface
  // description, each judged on its own clock. out_last marks a beat, so it
  // counts while out_valid is high.
  int core_checked;
  int fabric_checked;
  int unknown_cycles;
  int unknown_reports;

  task automatic report_unknown(string domain, int count, string names);
    unknown_cycles++;
    if (unknown_reports < MAX_REPORTS)
      $display("XCHECK UNKNOWN %s cycle %0d after reset (%0.3f ns):%s", domain, count, $realtime, names);
    unknown_reports++;
  endtask

  // INGRESS AND EGRESS
  // Inputs change at the falling edge; a quarter period later the outputs
  // hold what the next rising edge samples.
  int beat_next;
  int results;
  int core_cycle;
  bit unit_done;

  initial begin
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    beat_next = 0;
    results = 0;
    wait (rst_n === 1'b1);
    forever begin
      string unknown;
      @(negedge clk);
      core_cycle++;
      in_valid = beat_next < beat_total;
      in_data = beat_next < beat_total ? beats[beat_next] : '0;
      out_ready = core_cycle % 3 != 0;
      #(clk_period / 4.0);
      unknown = "";
      if ($isunknown(in_ready))  unknown = {unknown, " in_ready"};
      if ($isunknown(out_valid)) unknown = {unknown, " out_valid"};
      if (out_valid === 1'b1 && $isunknown(out_last))
        unknown = {unknown, " out_last"};
      core_checked++;
      if (unknown != "")
        report_unknown("clk", core_checked - 1, unknown);
      if (in_valid && in_ready === 1'b1)
        beat_next++;
      if (out_valid === 1'b1 && out_ready) begin
        results++;
        if (out_last === 1'b1)
          unit_done = 1'b1;
      end
    end
  end

  // AHB-LITE MASTER
  // One transfer at a time: the address phase waits for HREADY, then the
  // data phase runs until HREADYOUT rises.
  bit          bus_done;
  int          transfers;
  int          errors_seen;

  task automatic fabric_edge();
    @(negedge hclk);
  endtask

  task automatic fabric_sample();
    string unknown;
    #(hclk_period / 4.0);
    unknown = "";
    if ($isunknown(ahb_hreadyout)) unknown = {unknown, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp))     unknown = {unknown, " ahb_hresp"};
    fabric_checked++;
    if (unknown != "")
      report_unknown("hclk", fabric_checked - 1, unknown);
  endtask

  task automatic bus_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'd0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
  endtask

  task automatic transfer(bit write, logic [11:0] addr, logic [31:0] data);
    int wait_cycles;
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = HTRANS_NONSEQ;
    ahb_hwrite = write;
    ahb_hsize = HSIZE_WORD;
    fabric_sample();
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
      fabric_edge();
      fabric_sample();
      wait_cycles++;
    end
    fabric_edge();
    bus_idle();
    ahb_hwdata = write ? data : 32'd0;
    fabric_sample();
    wait_cycles = 0;
    while (ahb_hreadyout !== 1'b1 && wait_cycles < 64) begin
      fabric_edge();
      fabric_sample();
      wait_cycles++;
    end
    errors_seen += ahb_hresp === 1'b1;
    transfers++;
    fabric_edge();
  endtask

  initial begin
    bus_idle();
    ahb_hwdata = 32'd0;
    wait (hrst_n === 1'b1);
    fabric_edge();
    transfer(1'b0, REG_ID, 32'd0);
    transfer(1'b1, REG_SCRATCH, 32'h1234_5678);
    transfer(1'b0, REG_SCRATCH, 32'd0);
    transfer(1'b1, REG_SLOPE, 32'h0000_3e4d);
    transfer(1'b0, REG_STATUS, 32'd0);
    while (!unit_done) begin
      repeat (STATUS_EVERY) begin
        fabric_edge();
        fabric_sample();
      end
      transfer(1'b0, REG_STATUS, 32'd0);
    end
    transfer(1'b0, REG_EDGES, 32'd0);
    transfer(1'b0, REG_RESULTS, 32'd0);
    bus_done = 1'b1;
    forever begin
      fabric_edge();
      fabric_sample();
    end
  end

  // RUN
  int cycle_limit;

  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "reset_min";
    if (!$value$plusargs("cycles=%d", cycle_limit))
      cycle_limit = 20000;
    load_case();
    wait (rst_n === 1'b1);
    while (!(unit_done && bus_done) && core_cycle < cycle_limit)
      @(posedge clk);
    repeat (16) @(posedge clk);

    $display("XCHECK gat_top case %s: reset %0.3f ns, %0d clk and %0d hclk cycles checked, %0d with an unknown control output",
             case_name, reset_ns, core_checked, fabric_checked, unknown_cycles);
    $display("XCHECK traffic: %0d of %0d ingress beats, %0d result beats, %0d AHB transfers (%0d ERROR)",
             beat_next, beat_total, results, transfers, errors_seen);
    if (unknown_cycles != 0)
      $error("XCHECK FAIL: control outputs unknown after reset");
    else if (!(unit_done && bus_done))
      $error("XCHECK FAIL: the case did not finish in %0d cycles", cycle_limit);
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
