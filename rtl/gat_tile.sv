// Graph-attention tile with registered ports around its source side, destination side and configuration.
module gat_tile
  import gat_pkg::*;
#(
  parameter int LANES = SIZE_LANES
) (
  input  logic                            clk,
  input  logic                            rst_n,

  input  logic                            src_valid,
  input  logic [1:0]                      src_kind,
  input  logic [SRC_W-1:0]                src_data,
  output logic                            src_beat_credit,
  output logic                            src_score_credit,
  output logic                            src_rec_credit,
  output logic [9:0]                      src_level,

  output logic                            xbar_req_valid,
  output logic [2:0]                      xbar_req_dest,
  output logic [payload_width(LANES)-1:0] xbar_req_data,
  input  logic                            xbar_grant,
  input  logic                            xbar_in_valid,
  input  logic [payload_width(LANES)-1:0] xbar_in_data,
  output logic                            xbar_in_credit,

  output logic                            res_valid,
  output logic [16*LANES-1:0]             res_data,
  input  logic                            res_credit,

  output logic                            tile_idle,
  input  logic                            batch_go,

  input  logic                            cfg_valid,
  input  logic [4:0]                      cfg_addr,
  input  logic [31:0]                     cfg_data,

  input  logic                            scan_en,
  input  logic [3:0]                      scan_in,
  output logic [3:0]                      scan_out
);

  // RESET PIPELINE
  logic rst_stage1_n;
  logic rst_stage2_n;
  logic rst_src_n;
  logic rst_dst_n;
  logic rst_cfg_n;

  always_ff @(posedge clk) begin
    rst_stage1_n <= rst_n;
    rst_stage2_n <= rst_stage1_n;
    rst_src_n    <= rst_stage2_n;
    rst_dst_n    <= rst_stage2_n;
    rst_cfg_n    <= rst_stage2_n;
  end

  // INPUT REGISTERS
  // The crossbar grant is the one input taken without a register, because
  // the issue stage must answer a refusal in the very next cycle.
  logic             src_valid_q;
  logic [1:0]       src_kind_q;
  logic [SRC_W-1:0] src_data_q;
  logic             res_credit_q;
  logic             batch_go_q;
  logic             cfg_valid_q;
  logic [4:0]       cfg_addr_q;
  logic [15:0]      cfg_data_q;
  logic             src_clk;

  always_ff @(posedge clk) begin
    if (!rst_stage2_n) begin
      src_valid_q  <= 1'b0;
      res_credit_q <= 1'b0;
      batch_go_q   <= 1'b0;
      cfg_valid_q  <= 1'b0;
    end else begin
      src_valid_q  <= src_valid;
      res_credit_q <= res_credit;
      batch_go_q   <= batch_go;
      cfg_valid_q  <= cfg_valid;
    end
  end

  gat_clock_gate u_src_gate (
    .clk         (clk),
    .enable      (src_valid),
    .test_enable (scan_en),
    .gclk        (src_clk)
  );

  always_ff @(posedge src_clk) begin
    src_kind_q <= src_kind;
    src_data_q <= src_data;
  end

  // The base revision uses the low half of a configuration word only, for
  // the slope. The relation table takes the rest in the final revision.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cfg_data_upper;
  /* verilator lint_on UNUSEDSIGNAL */

  assign cfg_data_upper = cfg_data[31:16];

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_addr_q <= cfg_addr;
      cfg_data_q <= cfg_data[15:0];
    end
  end

  // SOURCE SIDE
  logic                            beat_valid;
  logic                            beat_credit;
  logic                            rec_credit;
  logic [9:0]                      level;
  logic                            src_idle;

  assign beat_valid = src_valid_q && src_kind_q != KIND_SCORES;

  gat_src_side #(.LANES(LANES)) u_src (
    .clk         (clk),
    .rst_n       (rst_src_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat_kind   (src_kind_q),
    .beat_data   (src_data_q),
    .beat_credit (beat_credit),
    .rec_credit  (rec_credit),
    .level       (level),
    .batch_go    (batch_go_q),
    .grant       (xbar_grant),
    .req_valid   (xbar_req_valid),
    .req_dest    (xbar_req_dest),
    .req_data    (xbar_req_data),
    .idle        (src_idle)
  );

  // CONFIGURATION
  logic [23:0] k_neg;

  gat_tile_cfg u_cfg (
    .clk       (clk),
    .rst_n     (rst_cfg_n),
    .cfg_valid (cfg_valid_q),
    .cfg_addr  (cfg_addr_q),
    .cfg_data  (cfg_data_q),
    .batch_go  (batch_go_q),
    .k_neg     (k_neg)
  );

  // DESTINATION SIDE
  logic                  score_valid;
  logic                  score_credit;
  logic                  in_credit;
  logic                  dst_res_valid;
  logic [16*LANES-1:0]   dst_res_data;
  logic                  dst_idle;

  assign score_valid = src_valid_q && src_kind_q == KIND_SCORES;

  gat_dst_side #(.LANES(LANES)) u_dst (
    .clk            (clk),
    .rst_n          (rst_dst_n),
    .scan_en        (scan_en),
    .xbar_in_valid  (xbar_in_valid),
    .xbar_in_data   (xbar_in_data),
    .xbar_in_credit (in_credit),
    .score_valid    (score_valid),
    .score_data     (src_data_q[132:0]),
    .score_credit   (score_credit),
    .res_valid      (dst_res_valid),
    .res_data       (dst_res_data),
    .res_credit     (res_credit_q),
    .k_neg          (k_neg),
    .batch_go       (batch_go_q),
    .dst_idle       (dst_idle)
  );

  // OUTPUT REGISTERS
  logic res_clk;

  always_ff @(posedge clk) begin
    if (!rst_stage2_n) begin
      src_beat_credit  <= 1'b0;
      src_score_credit <= 1'b0;
      src_rec_credit   <= 1'b0;
      src_level        <= '0;
      xbar_in_credit   <= 1'b0;
      res_valid        <= 1'b0;
      tile_idle        <= 1'b0;
    end else begin
      src_beat_credit  <= beat_credit;
      src_score_credit <= score_credit;
      src_rec_credit   <= rec_credit;
      src_level        <= level;
      xbar_in_credit   <= in_credit;
      res_valid        <= dst_res_valid;
      tile_idle        <= dst_idle && src_idle;
    end
  end

  gat_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (dst_res_valid),
    .test_enable (scan_en),
    .gclk        (res_clk)
  );

  always_ff @(posedge res_clk)
    res_data <= dst_res_data;

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out    = '0;

endmodule
