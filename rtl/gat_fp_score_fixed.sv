// BF16 score to signed fixed point with 16 fraction bits, saturated at 256.
module gat_fp_score_fixed (
  input  logic [15:0] score,
  output logic [25:0] fixed,
  output logic        nan,
  output logic        inf
);

  logic [7:0]  exponent;
  logic [7:0]  significand;
  logic [24:0] magnitude;
  logic [23:0] placed;

  assign exponent    = score[14:7];
  assign significand = {1'b1, score[6:0]};
  assign nan         = exponent == 8'hff && score[6:0] != 7'd0;
  assign inf         = exponent == 8'hff && score[6:0] == 7'd0;

  // Exponent 134 puts the leading one at bit 23, and each step down shifts
  // one place right, so exponents of 110 and below give zero.
  assign placed = {significand, 16'd0} >> (8'd134 - exponent);

  always_comb begin
    if (exponent >= 8'd135)
      magnitude = 25'h100_0000;
    else if (exponent <= 8'd110)
      magnitude = 25'd0;
    else
      magnitude = {1'b0, placed};
  end

  assign fixed = score[15] ? -{1'b0, magnitude} : {1'b0, magnitude};

endmodule
