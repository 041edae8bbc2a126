// One feature lane of the destination pipeline: multiply, accumulate, round and the sweep result.
module gat_dst_lane (
  input  logic        clk,
  input  logic        scan_en,

  // STAGE ENABLES
  input  logic        edge_d6,
  input  logic        edge_d7,
  input  logic        edge_d8,
  input  logic        edge_d9,
  input  logic        edge_d10,
  input  logic        sweep_s2,
  input  logic        sweep_s3,
  input  logic        sweep_s4,
  input  logic        row_load,           // D7 or S1
  input  logic        history_load,       // a total and row write this cycle

  // EDGE OPERANDS
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] weight_next,        // D6, its sign is taken in D7
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] feature,            // D6, BF16
  input  logic [31:0] weight,             // D7
  input  logic [4:0]  weight_zeros,       // D7, trailing zeros of the weight significand

  // PREVIOUS SUM
  input  logic [31:0] row_read,           // macro read data in D7 or S1
  input  logic        row_hit_write,      // D7: the row is being written
  input  logic        row_hit_history,    // D7: the row was written last cycle
  input  logic        old_hit_write,      // D8: the row is being written
  input  logic        near_forward,       // D8
  input  logic        far_forward,        // D8

  // SWEEP
  input  logic [23:0] recip_significand,  // S2
  input  logic [9:0]  recip_exponent,     // S2
  input  logic        total_special,      // S5
  input  logic        total_zero,         // S5

  output logic [31:0] result,             // rounded sum, written in the cycle after D10
  output logic [15:0] sweep_result        // S5
);

  localparam logic [10:0] ZERO_ANCHOR = -11'sd512;

  logic [31:0] row_q;
  logic [47:0] product;

  // D6 AND S2 MULTIPLIER OPERANDS
  // A zero or special operand enters as 0, so that the product is 0 and its
  // class comes from the flags alone.
  logic        weight_finite;
  logic        feature_finite;
  logic        sum_finite;
  logic [23:0] operand_a;
  logic [23:0] operand_b;

  assign weight_finite  = weight_next[30:23] != 8'h00 && weight_next[30:23] != 8'hff;
  assign feature_finite = feature[14:7] != 8'h00 && feature[14:7] != 8'hff;
  assign sum_finite     = row_q[30:23] != 8'h00 && row_q[30:23] != 8'hff;

  always_comb begin
    if (sweep_s2) begin
      operand_a = sum_finite ? {1'b1, row_q[22:0]} : 24'd0;
      operand_b = recip_significand;
    end else begin
      operand_a = weight_finite ? {1'b1, weight_next[22:0]} : 24'd0;
      operand_b = feature_finite ? {1'b1, feature[6:0], 16'd0} : 24'd0;
    end
  end

  gat_lane_mul u_mul (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  ({edge_d8 || sweep_s4, edge_d7 || sweep_s3, edge_d6 || sweep_s2}),
    .a       (operand_a),
    .b       (operand_b),
    .product (product)
  );

  // D6 FEATURE REGISTER
  logic        gclk_feature;
  logic [15:0] feature_q;

  gat_clock_gate u_gate_feature (
    .clk         (clk),
    .enable      (edge_d6),
    .test_enable (scan_en),
    .gclk        (gclk_feature)
  );

  always_ff @(posedge gclk_feature)
    feature_q <= feature;

  // D7 PRODUCT CLASS
  logic [7:0]  weight_field;
  logic [7:0]  feature_field;
  logic        weight_nan;
  logic        weight_inf;
  logic        weight_zero;
  logic        feature_nan;
  logic        feature_inf;
  logic        feature_zero;
  logic        class_nan;
  logic        class_inf;
  logic        class_finite;
  logic [2:0]  feature_zeros;

  assign weight_field  = weight[30:23];
  assign feature_field = feature_q[14:7];
  assign weight_nan    = weight_field == 8'hff && weight[22:0] != 23'd0;
  assign weight_inf    = weight_field == 8'hff && weight[22:0] == 23'd0;
  assign weight_zero   = weight_field == 8'h00;
  assign feature_nan   = feature_field == 8'hff && feature_q[6:0] != 7'd0;
  assign feature_inf   = feature_field == 8'hff && feature_q[6:0] == 7'd0;
  assign feature_zero  = feature_field == 8'h00;
  assign class_nan     = weight_nan || feature_nan || (weight_inf && feature_zero) || (feature_inf && weight_zero);
  assign class_inf     = !class_nan && (weight_inf || feature_inf);
  assign class_finite  = !weight_nan && !weight_inf && !weight_zero && !feature_nan && !feature_inf && !feature_zero;

  always_comb begin
    feature_zeros = 3'd7;
    for (int i = 6; i >= 0; i--)
      if (feature_q[i])
        feature_zeros = 3'(i);
  end

  logic        gclk_class;
  logic [10:0] prod_exponent;
  logic [5:0]  prod_zeros;
  logic        prod_nan;
  logic        prod_inf;
  logic        prod_sign;

  gat_clock_gate u_gate_class (
    .clk         (clk),
    .enable      (edge_d7),
    .test_enable (scan_en),
    .gclk        (gclk_class)
  );

  always_ff @(posedge gclk_class) begin
    prod_exponent <= class_finite ? {3'd0, weight_field} + {3'd0, feature_field} - 11'd253 : ZERO_ANCHOR;
    prod_zeros    <= class_finite ? {1'b0, weight_zeros} + {3'd0, feature_zeros} : 6'd63;
    prod_nan      <= class_nan;
    prod_inf      <= class_inf;
    prod_sign     <= weight[31] ^ feature_q[15];
  end

  // D7 ROW REGISTER AND WRITE HISTORY
  // The row read in D6 misses the writes of the updates four and five places
  // ahead. The one five ahead writes in the cycle of the read, which returns
  // undefined data, so its value comes from the write history.
  logic        gclk_row;
  logic        gclk_history;
  logic [31:0] history_q;

  gat_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (row_load),
    .test_enable (scan_en),
    .gclk        (gclk_row)
  );

  always_ff @(posedge gclk_row) begin
    if (row_hit_write)
      row_q <= result;
    else if (row_hit_history)
      row_q <= history_q;
    else
      row_q <= row_read;
  end

  gat_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (history_load),
    .test_enable (scan_en),
    .gclk        (gclk_history)
  );

  always_ff @(posedge gclk_history)
    history_q <= result;

  // D8 TO D10 ACCUMULATE AND ROUND
  logic [31:0] old_word;
  logic [36:0] sum;
  logic        sum_sticky;
  logic [10:0] sum_anchor;
  logic        sum_nan;
  logic        sum_inf;
  logic        sum_inf_sign;
  logic        sum_neg_zero;
  logic        sum_prod_nan;
  logic        sum_prod_inf;
  logic        sum_prod_sign;
  logic        sum_near_forward;
  logic        sum_far_forward;

  assign old_word = old_hit_write ? result : row_q;

  gat_accum u_accum (
    .clk              (clk),
    .scan_en          (scan_en),
    .enable           ({edge_d9, edge_d8}),
    .prod_exponent    (prod_exponent),
    .prod_zeros       (prod_zeros),
    .prod_nan         (prod_nan),
    .prod_inf         (prod_inf),
    .prod_sign        (prod_sign),
    .near_forward     (near_forward),
    .far_forward      (far_forward),
    .old_word         (old_word),
    .product          (product[47:16]),
    .sum              (sum),
    .sum_sticky       (sum_sticky),
    .sum_anchor       (sum_anchor),
    .sum_nan          (sum_nan),
    .sum_inf          (sum_inf),
    .sum_inf_sign     (sum_inf_sign),
    .sum_neg_zero     (sum_neg_zero),
    .sum_prod_nan     (sum_prod_nan),
    .sum_prod_inf     (sum_prod_inf),
    .sum_prod_sign    (sum_prod_sign),
    .sum_near_forward (sum_near_forward),
    .sum_far_forward  (sum_far_forward)
  );

  gat_round u_round (
    .clk              (clk),
    .scan_en          (scan_en),
    .valid            (edge_d10),
    .sum              (sum),
    .sum_sticky       (sum_sticky),
    .sum_anchor       (sum_anchor),
    .sum_nan          (sum_nan),
    .sum_inf          (sum_inf),
    .sum_inf_sign     (sum_inf_sign),
    .sum_neg_zero     (sum_neg_zero),
    .sum_prod_nan     (sum_prod_nan),
    .sum_prod_inf     (sum_prod_inf),
    .sum_prod_sign    (sum_prod_sign),
    .sum_near_forward (sum_near_forward),
    .sum_far_forward  (sum_far_forward),
    .result           (result)
  );

  // S2 TO S4 SWEEP EXPONENT AND CLASS
  logic [10:0] sweep_exponent;
  logic [3:0]  sweep_class;           // NaN, infinite, zero, sign
  logic [10:0] exponent_s2;
  logic [3:0]  class_s2;
  logic [10:0] exponent_s3;
  logic [3:0]  class_s3;
  logic [10:0] exponent_s4;
  logic [3:0]  class_s4;
  logic        gclk_s2;
  logic        gclk_s3;
  logic        gclk_s4;

  assign sweep_exponent = {3'd0, row_q[30:23]} + {recip_exponent[9], recip_exponent} - 11'd103;
  assign sweep_class    = {row_q[30:23] == 8'hff && row_q[22:0] != 23'd0,
                           row_q[30:23] == 8'hff && row_q[22:0] == 23'd0,
                           row_q[30:23] == 8'h00,
                           row_q[31]};

  gat_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      (sweep_s2),
    .test_enable (scan_en),
    .gclk        (gclk_s2)
  );

  gat_clock_gate u_gate_s3 (
    .clk         (clk),
    .enable      (sweep_s3),
    .test_enable (scan_en),
    .gclk        (gclk_s3)
  );

  gat_clock_gate u_gate_s4 (
    .clk         (clk),
    .enable      (sweep_s4),
    .test_enable (scan_en),
    .gclk        (gclk_s4)
  );

  always_ff @(posedge gclk_s2) begin
    exponent_s2 <= sweep_exponent;
    class_s2    <= sweep_class;
  end

  always_ff @(posedge gclk_s3) begin
    exponent_s3 <= exponent_s2;
    class_s3    <= class_s2;
  end

  always_ff @(posedge gclk_s4) begin
    exponent_s4 <= exponent_s3;
    class_s4    <= class_s3;
  end

  // S5 SWEEP RESULT
  gat_sweep u_sweep (
    .product       (product),
    .exponent      (exponent_s4),
    .sum_nan       (class_s4[3]),
    .sum_inf       (class_s4[2]),
    .sum_zero      (class_s4[1]),
    .sum_sign      (class_s4[0]),
    .total_special (total_special),
    .total_zero    (total_zero),
    .result        (sweep_result)
  );

endmodule
