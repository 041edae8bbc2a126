// Lane result of the sweep: sum times reciprocal, rounded to BF16 with flush and special values.
module gat_sweep
  import gat_pkg::*;
(
  input  logic [47:0] product,        // sum significand times reciprocal significand
  input  logic [10:0] exponent,       // signed weight of product bit 47
  input  logic        sum_nan,
  input  logic        sum_inf,
  input  logic        sum_zero,
  input  logic        sum_sign,
  input  logic        total_special,  // total NaN or infinite
  input  logic        total_zero,
  output logic [15:0] result
);

  // NORMALIZE
  logic [7:0]  significand;
  logic        guard;
  logic        rest;
  logic [10:0] lead_exponent;

  always_comb begin
    if (product[47]) begin
      significand   = product[47:40];
      guard         = product[39];
      rest          = |product[38:0];
      lead_exponent = exponent;
    end else begin
      significand   = product[46:39];
      guard         = product[38];
      rest          = |product[37:0];
      lead_exponent = exponent - 11'd1;
    end
  end

  // ROUND TO NEAREST EVEN
  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0]  rounded;               // bit 7 is the implied one
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] final_exponent;

  assign rounded        = {1'b0, significand} + {8'd0, guard && (rest || significand[0])};
  assign final_exponent = lead_exponent + {10'd0, rounded[8]};

  // SPECIAL VALUES AND RANGE
  always_comb begin
    if (total_special || (!total_zero && sum_nan))
      result = BF16_QNAN;
    else if (total_zero)
      result = 16'h0000;
    else if (sum_inf)
      result = {sum_sign, 15'h7f80};
    else if (sum_zero)
      result = {sum_sign, 15'd0};
    else if ($signed(final_exponent) > 11'sd127)
      result = {sum_sign, 15'h7f80};
    else if ($signed(final_exponent) < -11'sd126)
      result = {sum_sign, 15'd0};
    else
      result = {sum_sign, 8'(final_exponent + 11'd127), rounded[8] ? 7'd0 : rounded[6:0]};
  end

endmodule
