// Testbench of gat_top: hrst_n falling just before an hclk edge, with the register block's reset copy taking the fall an edge late.
`timescale 1ns / 1ps

module gat_top_late_fall_tb;

  localparam int  LANES       = gat_pkg::SIZE_LANES;
  localparam real HCLK_PERIOD = 1.25;
  localparam real FALL_AHEAD  = 0.025;    // ns before the hclk edge
  localparam logic [31:0] SLOPE_WORD = 32'h0000_4000;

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
    .scan_en       (1'b0),
    .scan_in       (7'd0),
    .scan_out      (scan_out)
  );

  assign ahb_hready = ahb_hreadyout;
  assign out_ready  = 1'b1;

  // CLOCKS
  initial begin : core_clock
    clk = 1'b0;
    forever #0.4545 clk = ~clk;
  end

  initial begin : fabric_clock
    hclk = 1'b0;
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // CONFIGURATION WRITES
  // Every word that the core sends to the tiles after the pin falls.
  bit fallen;
  int words_sent;
  int words_torn;

  always @(posedge clk)
    if (fallen && dut.cfg_valid === 1'b1) begin
      words_sent++;
      if (dut.cfg_data !== SLOPE_WORD)
        words_torn++;
      $display("%0.3f ns: the core sends %h to the tiles", $realtime, dut.cfg_data);
    end

  // RUNS
  // +late=0 leaves every flop to take the fall on its first edge.
  string run_name;
  int    errors;
  bit    late;

  // LATE RESET COPY
  // regs_rst_n samples the synchronizer output as it falls, so it may take
  // the fall an edge late. The force holds it over that edge, and is
  // released at the falling edge after it.
  task automatic fall_before_edge();
    #(HCLK_PERIOD / 2.0 - FALL_AHEAD);
    hrst_n = 1'b0;
    fallen = 1'b1;
    if (late)
      force dut.regs_rst_n = 1'b1;
  endtask

  initial begin : sequence_of_run
    run_name = "error";
    void'($value$plusargs("run=%s", run_name));
    late = 1'b1;
    if ($test$plusargs("late=0"))
      late = 1'b0;
    errors = 0;
    fallen = 1'b0;
    words_sent = 0;
    words_torn = 0;
    in_valid = 1'b0;
    in_data = '0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'd0;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;

    rst_n = 1'b0;
    hrst_n = 1'b0;
    #20;
    rst_n = 1'b1;
    hrst_n = 1'b1;
    wait (in_ready === 1'b1);
    repeat (10)
      @(posedge hclk);

    case (run_name)
      // The pin falls in the first cycle of an ERROR response. The next
      // transfer, taken on the edge after the fall, must get OKAY.
      "error": begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_haddr = 12'h03c;
        @(posedge hclk);
        @(negedge hclk);
        ahb_haddr = 12'h004;
        if (!(ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1)) begin
          $display("ERROR: the read of 0x03c gives no ERROR response");
          errors++;
        end
        fall_before_edge();
        @(posedge hclk);
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        if (late)
          release dut.regs_rst_n;
        @(posedge hclk);
        if (ahb_hresp !== 1'b0 || ahb_hreadyout !== 1'b1) begin
          $display("ERROR %0.3f ns: the read of 0x004 ends with hreadyout %b hresp %b while hrst_n is low",
                   $realtime, ahb_hreadyout, ahb_hresp);
          errors++;
        end
      end

      // A SLOPE write whose address phase comes on the edge after the fall
      // ends its data phase on the second edge after it. With every flop on
      // time it is not performed. With regs_rst_n late it is performed
      // whole, and reaches the tiles whole or not at all; the core's copy
      // of the fabric reset takes the fall a clk edge late here, as its
      // synchronizer may: the force holds it over the edge on which it would
      // fall and the next.
      "write": begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_haddr = 12'h010;
        ahb_hwrite = 1'b1;
        fall_before_edge();
        @(posedge hclk);
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwdata = SLOPE_WORD;
        if (late)
          release dut.regs_rst_n;
        @(posedge hclk);
        if (late) begin
          wait (dut.u_regs_core.u_fabric_reset.stage1 === 1'b0);
          @(negedge clk);
          force dut.u_regs_core.fabric_seen_n = 1'b1;
          repeat (2)
            @(posedge clk);
          @(negedge clk);
          release dut.u_regs_core.fabric_seen_n;
        end
        repeat (40)
          @(posedge clk);
        if (!late && words_sent != 0) begin
          $display("ERROR: a write made while hrst_n is low reaches the tiles");
          errors++;
        end
        if (words_sent > 1 || words_torn != 0) begin
          $display("ERROR: %0d words reach the tiles, %0d of them not the word written", words_sent, words_torn);
          errors++;
        end
      end

      // SCRATCH holds a word, and a read of it completes on the third edge
      // after the fall, which must return the reset value; with regs_rst_n
      // late, on the fourth.
      "read": begin
        @(negedge hclk);
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_haddr = 12'h004;
        ahb_hwrite = 1'b1;
        @(posedge hclk);
        @(negedge hclk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'd0;
        ahb_hwdata = 32'h1234_5678;
        @(posedge hclk);
        repeat (2)
          @(posedge hclk);
        @(negedge hclk);
        fall_before_edge();
        @(posedge hclk);
        @(negedge hclk);
        if (late)
          release dut.regs_rst_n;
        ahb_hsel = 1'b1;
        ahb_htrans = 2'd2;
        ahb_hwrite = 1'b0;
        @(posedge hclk);
        @(negedge hclk);
        if (!late) begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'd0;
        end
        @(posedge hclk);
        if (late) begin
          @(negedge hclk);
          ahb_hsel = 1'b0;
          ahb_htrans = 2'd0;
          @(posedge hclk);
        end
        if (ahb_hrdata !== 32'h0) begin
          $display("ERROR %0.3f ns: SCRATCH reads %h on the %s edge after the fall", $realtime, ahb_hrdata,
                   late ? "fourth" : "third");
          errors++;
        end
      end

      default: begin
        $display("ERROR: unknown run %s", run_name);
        errors++;
      end
    endcase

    #20;
    hrst_n = 1'b1;
    repeat (20)
      @(posedge hclk);
    if (!late)
      run_name = {run_name, " (no late flop)"};
    if (errors == 0) begin
      $display("PASS late_fall %s", run_name);
      $finish;
    end else begin
      $display("FAIL late_fall %s", run_name);
      $fatal(1, "late fall run %s failed", run_name);
    end
  end

endmodule
