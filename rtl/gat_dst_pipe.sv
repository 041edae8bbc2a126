// Destination pipeline D1 to the write, with its bypasses, and the datapath of the sweep.
module gat_dst_pipe
  import gat_pkg::*;
#(
  parameter int LANES  = 8,
  parameter int MACROS = (LANES + 1) / 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // D0 ISSUE
  input  logic                   issue,
  input  logic [6:0]             issue_row,
  input  logic                   issue_parity,
  input  logic [15:0]            issue_score,
  input  logic [16*LANES-1:0]    issue_features,
  input  logic [23:0]            k_neg,

  // SWEEP, CLEAR AND SCORE WRITES
  input  logic                   sweep_issue,
  input  logic [6:0]             sweep_row,
  input  logic                   clear,
  input  logic [6:0]             clear_row,
  input  logic                   score_fire,
  input  logic [6:0]             score_row,
  input  logic                   score_parity,
  input  logic [15:0]            score_value,

  // STATUS
  output logic                   full,            // every stage D1 to D10 holds an update
  output logic                   empty,           // no update in D1 to the write
  output logic                   d1_valid,
  output logic [6:0]             d1_row,
  output logic                   write_valid,     // an update writes its row and total
  output logic                   sweep_busy,
  output logic                   sweep_write,     // the sweep writes +0 back

  // RESULTS
  output logic                   res_valid,
  output logic [16*LANES-1:0]    res_data,

  // MACROS
  output logic                   total_ren,
  output logic [6:0]             total_raddr,
  input  logic [63:0]            total_rdata,
  output logic                   total_wen,
  output logic [6:0]             total_waddr,
  output logic [63:0]            total_wdata,
  output logic [63:0]            total_wmask,
  output logic                   sum_ren,
  output logic [6:0]             sum_raddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [64*MACROS-1:0]   sum_rdata,       // half of the last macro is unused for odd LANES
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   sum_wen,
  output logic [6:0]             sum_waddr,
  output logic [64*MACROS-1:0]   sum_wdata
);

  localparam int FW = 16 * LANES;

  // STAGE VALIDS
  logic [10:2] valid;                 // D2 to D10
  logic        sweep_s1;
  logic        sweep_s2;
  logic        sweep_s3;
  logic        sweep_s4;
  logic        sweep_s5;
  logic [6:0]  sweep_row_s1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid      <= 1'b0;
      valid         <= '0;
      write_valid   <= 1'b0;
    end else begin
      d1_valid      <= issue;
      valid         <= {valid[9:2], d1_valid};
      write_valid   <= valid[10];
    end
  end

  assign full      = d1_valid && (&valid);
  assign empty     = !d1_valid && !(|valid) && !write_valid;

  // STAGE REGISTERS
  // Index k holds the field while the update is in Dk.
  logic [10:1][6:0]    row;
  logic [2:1]          parity;
  logic [3:1][15:0]    source;
  logic [10:3][15:0]   dest;
  logic [8:3][31:0]    total;         // carried total, refreshed by each write
  logic [6:1][FW-1:0]  features;
  logic [6:0]          write_row;
  logic [15:0]         write_dest;
  logic [15:0]         history_dest;
  logic [31:0]         history_total;
  logic [31:0]         total_result;
  logic [7:3][31:0]    total_next;

  gat_dst_stage #(.WIDTH(FW + 24)) u_stage_d1 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (issue),
    .d       ({issue_row, issue_parity, issue_score, issue_features}),
    .q       ({row[1], parity[1], source[1], features[1]})
  );

  gat_dst_stage #(.WIDTH(FW + 24)) u_stage_d2 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (d1_valid),
    .d       ({row[1], parity[1], source[1], features[1]}),
    .q       ({row[2], parity[2], source[2], features[2]})
  );

  assign d1_row = row[1];

  // D2 SCORE AND TOTAL
  // A read of the row written in the same cycle returns undefined data, so
  // the score and total then come from the write history. The write of the
  // next cycle replaces the total as well.
  logic        hit_write_d2;
  logic        hit_history_d2;
  logic [15:0] slot;
  logic [15:0] dest_read;
  logic [31:0] total_read;

  assign slot           = parity[2] ? total_rdata[63:48] : total_rdata[47:32];
  assign dest_read      = hit_history_d2 ? history_dest : slot;

  always_comb begin
    if (hit_write_d2)
      total_read = total_result;
    else if (hit_history_d2)
      total_read = history_total;
    else
      total_read = total_rdata[31:0];
  end

  gat_dst_stage #(.WIDTH(FW + 71)) u_stage_d3 (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[2]),
    .d       ({row[2], source[2], dest_read, total_read, features[2]}),
    .q       ({row[3], source[3], dest[3], total[3], features[3]})
  );

  // D3 TO D10 CARRIED FIELDS
  for (genvar k = 3; k <= 7; k++) begin : g_refresh
    assign total_next[k] = (write_valid && write_row == row[k]) ? total_result : total[k];
  end

  for (genvar k = 3; k <= 5; k++) begin : g_stage_features
    gat_dst_stage #(.WIDTH(FW + 55)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[k]),
      .d       ({row[k], dest[k], total_next[k], features[k]}),
      .q       ({row[k+1], dest[k+1], total[k+1], features[k+1]})
    );
  end

  for (genvar k = 6; k <= 7; k++) begin : g_stage_total
    gat_dst_stage #(.WIDTH(55)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[k]),
      .d       ({row[k], dest[k], total_next[k]}),
      .q       ({row[k+1], dest[k+1], total[k+1]})
    );
  end

  for (genvar k = 8; k <= 9; k++) begin : g_stage_row
    gat_dst_stage #(.WIDTH(23)) u_stage (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (valid[k]),
      .d       ({row[k], dest[k]}),
      .q       ({row[k+1], dest[k+1]})
    );
  end

  // D3 TO D6 LOGIT AND EXP
  logic        logit_nan;
  logic [26:0] logit;
  logic [31:0] weight_next;
  logic [31:0] weight;

  gat_logit u_logit (
    .source_score (source[3]),
    .dest_score   (dest[3]),
    .nan          (logit_nan),
    .logit        (logit)
  );

  gat_exp u_exp (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (valid[6:3]),
    .nan_in      (logit_nan),
    .logit       (logit),
    .k_neg       (k_neg),
    .weight_next (weight_next),
    .weight      (weight)
  );

  // D7 WEIGHT TRAILING ZEROS
  logic [4:0] weight_zeros;

  always_comb begin
    weight_zeros = 5'd23;
    for (int i = 22; i >= 0; i--)
      if (weight[i])
        weight_zeros = 5'(i);
  end

  // HAZARD COMPARES
  // Each compare is made a cycle early between the two updates, which move
  // up one stage together, and registered.
  logic row_hit_write;                // D7: the row is written this cycle
  logic row_hit_history;              // D7: the row was written last cycle
  logic old_hit_write;                // D8: the row is written this cycle
  logic near_forward;                 // D8: the same row is in D9
  logic far_forward;                  // D8: the same row is in D10

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_write_d2    <= 1'b0;
      hit_history_d2  <= 1'b0;
      row_hit_write   <= 1'b0;
      row_hit_history <= 1'b0;
      old_hit_write   <= 1'b0;
      near_forward    <= 1'b0;
      far_forward     <= 1'b0;
    end else begin
      hit_write_d2    <= valid[10] && row[10] == row[1];
      hit_history_d2  <= write_valid && write_row == row[1];
      row_hit_write   <= valid[10] && row[10] == row[6];
      row_hit_history <= write_valid && write_row == row[6];
      old_hit_write   <= valid[10] && row[10] == row[7];
      near_forward    <= valid[8] && row[8] == row[7];
      far_forward     <= valid[9] && row[9] == row[7];
    end
  end

  // SWEEP STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_s1 <= 1'b0;
      sweep_s2 <= 1'b0;
      sweep_s3 <= 1'b0;
      sweep_s4 <= 1'b0;
      sweep_s5 <= 1'b0;
    end else begin
      sweep_s1 <= sweep_issue;
      sweep_s2 <= sweep_s1;
      sweep_s3 <= sweep_s2;
      sweep_s4 <= sweep_s3;
      sweep_s5 <= sweep_s4;
    end
  end

  always_ff @(posedge clk)
    if (sweep_issue)
      sweep_row_s1 <= sweep_row;

  assign sweep_busy  = sweep_s1 || sweep_s2 || sweep_s3 || sweep_s4 || sweep_s5;
  assign sweep_write = sweep_s1;

  // S1 TO S2 RECIPROCAL
  logic [23:0] recip_significand;
  logic [9:0]  recip_exponent;
  logic        recip_special;
  logic        recip_zero;
  logic [1:0]  total_class_s3;
  logic [1:0]  total_class_s4;
  logic [1:0]  total_class_s5;

  gat_recip u_recip (
    .clk         (clk),
    .scan_en     (scan_en),
    .enable      (sweep_s1),
    .total       (total_rdata[31:0]),
    .significand (recip_significand),
    .exponent    (recip_exponent),
    .special     (recip_special),
    .zero        (recip_zero)
  );

  always_ff @(posedge clk) begin
    if (sweep_s2)
      total_class_s3 <= {recip_special, recip_zero};
    if (sweep_s3)
      total_class_s4 <= total_class_s3;
    if (sweep_s4)
      total_class_s5 <= total_class_s4;
  end

  // LANES
  logic [31:0]       lane_result [LANES];
  logic [15:0]       lane_sweep  [LANES];
  logic [FW-1:0]     sweep_results;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    gat_dst_lane u_lane (
      .clk               (clk),
      .scan_en           (scan_en),
      .edge_d6           (valid[6]),
      .edge_d7           (valid[7]),
      .edge_d8           (valid[8]),
      .edge_d9           (valid[9]),
      .edge_d10          (valid[10]),
      .sweep_s2          (sweep_s2),
      .sweep_s3          (sweep_s3),
      .sweep_s4          (sweep_s4),
      .row_load          (valid[7] || sweep_s1),
      .history_load      (write_valid),
      .weight_next       (weight_next),
      .feature           (features[6][16*l +: 16]),
      .weight            (weight),
      .weight_zeros      (weight_zeros),
      .row_read          (sum_rdata[32*l +: 32]),
      .row_hit_write     (row_hit_write),
      .row_hit_history   (row_hit_history),
      .old_hit_write     (old_hit_write),
      .near_forward      (near_forward),
      .far_forward       (far_forward),
      .recip_significand (recip_significand),
      .recip_exponent    (recip_exponent),
      .total_special     (total_class_s5[1]),
      .total_zero        (total_class_s5[0]),
      .result            (lane_result[l]),
      .sweep_result      (lane_sweep[l])
    );

    assign sweep_results[16*l +: 16] = lane_sweep[l];
  end

  // TOTAL
  gat_dst_total u_total (
    .clk           (clk),
    .scan_en       (scan_en),
    .edge_d7       (valid[7]),
    .edge_d8       (valid[8]),
    .edge_d9       (valid[9]),
    .edge_d10      (valid[10]),
    .weight        (weight),
    .weight_zeros  (weight_zeros),
    .carried_total (total[8]),
    .old_hit_write (old_hit_write),
    .near_forward  (near_forward),
    .far_forward   (far_forward),
    .result        (total_result)
  );

  // WRITE AND WRITE HISTORY
  gat_dst_stage #(.WIDTH(23)) u_stage_write (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (valid[10]),
    .d       ({row[10], dest[10]}),
    .q       ({write_row, write_dest})
  );

  gat_dst_stage #(.WIDTH(48)) u_stage_history (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (write_valid),
    .d       ({write_dest, total_result}),
    .q       ({history_dest, history_total})
  );

  // RESULT REGISTER
  logic gclk_result;

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= sweep_s5;
  end

  gat_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (sweep_s5),
    .test_enable (scan_en),
    .gclk        (gclk_result)
  );

  always_ff @(posedge gclk_result)
    res_data <= sweep_results;

  // MACRO READ PORTS
  // The total and score word is read in D1 and the row in D6. The sweep
  // reads both in S0, while the pipeline is empty.
  assign total_ren   = d1_valid || sweep_issue;
  assign total_raddr = sweep_issue ? sweep_row : row[1];
  assign sum_ren     = valid[6] || sweep_issue;
  assign sum_raddr   = sweep_issue ? sweep_row : row[6];

  // MACRO WRITE PORTS
  // Updates write in the cycle after D10, the sweep writes +0 back in S1 and
  // the clear writes +0 everywhere. A score write takes only a cycle that
  // none of these uses.
  logic [64*MACROS-1:0] lanes_packed;

  always_comb begin
    lanes_packed = '0;
    for (int l = 0; l < LANES; l++)
      lanes_packed[32*l +: 32] = lane_result[l];
  end

  assign sum_wen   = write_valid || sweep_s1 || clear;
  assign sum_waddr = write_valid ? write_row : (clear ? clear_row : sweep_row_s1);
  assign sum_wdata = write_valid ? lanes_packed : '0;

  assign total_wen   = write_valid || sweep_s1 || clear || score_fire;
  assign total_waddr = write_valid ? write_row : (clear ? clear_row : (sweep_s1 ? sweep_row_s1 : score_row));
  assign total_wdata = {score_fire ? {score_value, score_value} : 32'd0, write_valid ? total_result : 32'd0};

  always_comb begin
    if (clear)
      total_wmask = '1;
    else if (write_valid || sweep_s1)
      total_wmask = {32'd0, 32'hffff_ffff};
    else if (score_parity)
      total_wmask = {16'hffff, 48'd0};
    else
      total_wmask = {16'd0, 16'hffff, 32'd0};
  end

endmodule
