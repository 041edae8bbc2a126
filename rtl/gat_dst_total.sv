// Total of the destination: accumulates the plain weight beside the lanes.
module gat_dst_total (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        edge_d7,
  input  logic        edge_d8,
  input  logic        edge_d9,
  input  logic        edge_d10,
  input  logic [31:0] weight,             // D7
  input  logic [4:0]  weight_zeros,       // D7
  input  logic [31:0] carried_total,      // D8, refreshed up to the write four places ahead
  input  logic        old_hit_write,      // D8
  input  logic        near_forward,       // D8
  input  logic        far_forward,        // D8
  output logic [31:0] result
);

  localparam logic [10:0] ZERO_ANCHOR = -11'sd512;

  // D7 WEIGHT AS A PRODUCT
  // The weight takes the place of a product whose bit 31 is its leading one.
  logic [7:0] field;
  logic       finite;
  logic       gclk_d7;
  logic [10:0] prod_exponent;
  logic [5:0]  prod_zeros;
  logic        prod_nan;
  logic        prod_inf;
  logic        prod_sign;
  logic [23:0] significand_d7;

  assign field  = weight[30:23];
  assign finite = field != 8'h00 && field != 8'hff;

  gat_clock_gate u_gate_d7 (
    .clk         (clk),
    .enable      (edge_d7),
    .test_enable (scan_en),
    .gclk        (gclk_d7)
  );

  always_ff @(posedge gclk_d7) begin
    prod_exponent  <= finite ? {3'd0, field} - 11'd127 : ZERO_ANCHOR;
    prod_zeros     <= finite ? {1'b0, weight_zeros} + 6'd8 : 6'd63;
    prod_nan       <= field == 8'hff && weight[22:0] != 23'd0;
    prod_inf       <= field == 8'hff && weight[22:0] == 23'd0;
    prod_sign      <= weight[31];
    significand_d7 <= finite ? {1'b1, weight[22:0]} : 24'd0;
  end

  // D8 PRODUCT REGISTER
  logic        gclk_d8;
  logic [31:0] product;

  gat_clock_gate u_gate_d8 (
    .clk         (clk),
    .enable      (edge_d8),
    .test_enable (scan_en),
    .gclk        (gclk_d8)
  );

  always_ff @(posedge gclk_d8)
    product <= {significand_d7, 8'd0};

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

  assign old_word = old_hit_write ? result : carried_total;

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
    .product          (product),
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

endmodule
