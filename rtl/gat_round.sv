// Normalize and round an unnormalized sum to FP32, to nearest even (D10).
module gat_round
  import gat_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,
  input  logic        valid,          // D10 holds an update
  input  logic [36:0] sum,
  input  logic        sum_sticky,
  input  logic [10:0] sum_anchor,
  input  logic        sum_nan,
  input  logic        sum_inf,
  input  logic        sum_inf_sign,
  input  logic        sum_neg_zero,
  input  logic        sum_prod_nan,
  input  logic        sum_prod_inf,
  input  logic        sum_prod_sign,
  input  logic        sum_near_forward,
  input  logic        sum_far_forward,
  output logic [31:0] result
);

  // MAGNITUDE
  // A negative sum with lost bits lies strictly between its floor and the
  // next value up, so its magnitude is the ones' complement with the sticky
  // bit kept. Without lost bits it is the two's complement.
  logic        negative;
  logic [35:0] ones;
  logic [35:0] magnitude;

  assign negative  = sum[36];
  assign ones      = sum[35:0] ^ {36{negative}};
  assign magnitude = ones + {35'd0, negative && !sum_sticky};

  // LEADING ONE AND NORMALIZE
  logic [5:0]  lead;
  logic        exact_zero;
  logic [35:0] normalized;

  always_comb begin
    lead = 6'd0;
    for (int i = 0; i < 36; i++)
      if (magnitude[i])
        lead = 6'(i);
  end

  assign exact_zero = magnitude == 36'd0;
  assign normalized = magnitude << (6'd35 - lead);

  // ROUND TO NEAREST EVEN
  logic [23:0] significand;
  logic        guard;
  logic        rest;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [24:0] rounded;               // bit 23 is the implied one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0] exponent;              // signed, of the leading bit

  assign significand = normalized[35:12];
  assign guard       = normalized[11];
  assign rest        = |normalized[10:0] || sum_sticky;
  assign rounded     = {1'b0, significand} + {24'd0, guard && (rest || significand[0])};
  assign exponent    = {sum_anchor[10], sum_anchor} - 12'd34 + {6'd0, lead} + {11'd0, rounded[24]};

  // RANGE AND SPECIAL VALUES
  // When the sum forwarded from a predecessor rounded to infinity or NaN,
  // this update adds to that special value instead of to the forwarded sum.
  logic [2:0]  class_one;             // special, NaN, sign of the result one cycle ago
  logic [2:0]  class_two;
  logic        fix;
  logic [2:0]  fix_class;
  logic        fix_nan;
  logic [31:0] packed_result;

  assign fix_class = sum_near_forward ? class_one : class_two;
  assign fix       = (sum_near_forward || sum_far_forward) && fix_class[2];
  assign fix_nan   = fix_class[1] || sum_prod_nan
                  || (sum_prod_inf && sum_prod_sign != fix_class[0]);

  always_comb begin
    if (fix)
      packed_result = fix_nan ? FP32_QNAN : {fix_class[0], FP32_PINF[30:0]};
    else if (sum_nan)
      packed_result = FP32_QNAN;
    else if (sum_inf)
      packed_result = {sum_inf_sign, FP32_PINF[30:0]};
    else if (exact_zero)
      packed_result = {negative || (sum_neg_zero && !sum_sticky), 31'd0};
    else if ($signed(exponent) > 12'sd127)
      packed_result = {negative, FP32_PINF[30:0]};
    else if ($signed(exponent) < -12'sd126)
      packed_result = {negative, 31'd0};
    else
      packed_result = {negative, 8'(exponent + 12'd127), rounded[24] ? 23'd0 : rounded[22:0]};
  end

  // RESULT CLASS HISTORY
  // The class of the last result is taken from the result register, so that
  // the rounding path ends there.
  logic last_valid;

  assign class_one = {last_valid && result[30:23] == 8'hff, result[22:0] != 23'd0, result[31]};

  always_ff @(posedge clk) begin
    last_valid <= valid;
    class_two  <= class_one;
  end

  // RESULT REGISTER
  logic gclk_out;

  gat_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge gclk_out)
    result <= packed_result;

endmodule
