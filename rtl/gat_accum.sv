// Accumulate loop of one lane: aligns and adds an exact product into an unnormalized sum (D8 to D9).
module gat_accum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [1:0]  enable,         // loads the D8 and D9 registers

  // D8: product class and exponent, and the previous sum
  input  logic [10:0] prod_exponent,  // signed weight of product bit 31
  input  logic [5:0]  prod_zeros,     // trailing zeros of the product, 63 when it is zero
  input  logic        prod_nan,
  input  logic        prod_inf,
  input  logic        prod_sign,
  input  logic        near_forward,   // predecessor of the same row one cycle ahead
  input  logic        far_forward,    // predecessor of the same row two cycles ahead
  input  logic [31:0] old_word,       // FP32 sum from the row, when neither forward applies

  // D9: product significand, registered by the multiplier
  input  logic [31:0] product,

  // D9 register to the rounding stage
  output logic [36:0] sum,            // two's complement, bit 34 weighs 2^anchor
  output logic        sum_sticky,     // the true sum lies above the floor held in sum
  output logic [10:0] sum_anchor,
  output logic        sum_nan,
  output logic        sum_inf,
  output logic        sum_inf_sign,
  output logic        sum_neg_zero,
  output logic        sum_prod_nan,
  output logic        sum_prod_inf,
  output logic        sum_prod_sign,
  output logic        sum_near_forward,
  output logic        sum_far_forward
);

  localparam logic [10:0] ZERO_ANCHOR = -11'sd512;

  logic        sum_carry;             // the sum needs one more bit above its anchor
  logic        bump;
  logic [10:0] anchor_next;

  // D8 PREVIOUS SUM FROM THE ROW
  logic        old_sign;
  logic [7:0]  old_field;
  logic [23:0] old_significand;
  logic        old_special;
  logic        old_zero;
  logic [36:0] old_magnitude;
  logic [36:0] row_value;
  logic [10:0] row_anchor;

  assign old_sign        = old_word[31];
  assign old_field       = old_word[30:23];
  assign old_special     = old_field == 8'hff;
  assign old_zero        = old_field == 8'h00;
  assign old_significand = {1'b1, old_word[22:0]};
  assign old_magnitude   = (old_zero || old_special) ? 37'd0 : {2'b00, old_significand, 11'd0};
  assign row_value       = old_sign ? -old_magnitude : old_magnitude;
  assign row_anchor      = (old_zero || old_special) ? ZERO_ANCHOR : {3'b000, old_field} - 11'd127;

  // D8 ALIGNMENT AMOUNTS
  // With the near forward the carry of the sum ahead is not known until D9,
  // so the amounts are set for no carry and cflag marks where a carry adds
  // one to both shifts and to the anchor.
  logic [10:0] source_anchor;
  logic        source_carry;
  logic [11:0] distance;              // product exponent minus source anchor
  logic [11:0] old_amount;
  logic [11:0] prod_amount;
  logic [10:0] source_top;
  logic [10:0] anchor_d8;
  logic [5:0]  old_shift_d8;
  logic [5:0]  prod_shift_d8;
  logic        cflag_d8;
  logic        prod_sticky0_d8;
  logic        prod_sticky1_d8;
  logic [6:0]  prod_limit;

  assign source_anchor = near_forward ? anchor_next : (far_forward ? sum_anchor : row_anchor);
  assign source_carry  = far_forward && !near_forward && sum_carry;
  assign distance      = {prod_exponent[10], prod_exponent} - {source_anchor[10], source_anchor};
  assign old_amount    = $signed(distance) > $signed({11'd0, source_carry}) ? distance : {11'd0, source_carry};
  assign prod_amount   = $signed(distance) < $signed({11'd0, source_carry}) ? {11'd0, source_carry} - distance : 12'd0;
  assign source_top    = source_anchor + {10'd0, source_carry};
  assign anchor_d8     = $signed(prod_exponent) > $signed(source_top) ? prod_exponent : source_top;
  assign old_shift_d8  = old_amount > 12'd63 ? 6'd63 : old_amount[5:0];
  assign prod_shift_d8 = prod_amount > 12'd63 ? 6'd63 : prod_amount[5:0];
  assign cflag_d8      = near_forward && (distance[11] || distance == 12'd0);

  // Product bit j lands at sum bit j + 3 - shift, so it is lost below zero.
  assign prod_limit      = {1'b0, prod_zeros} + 7'd3;
  assign prod_sticky0_d8 = prod_limit < {1'b0, prod_shift_d8};
  assign prod_sticky1_d8 = prod_limit <= {1'b0, prod_shift_d8};

  // D8 REGISTER
  logic        gclk_d8;
  logic        near_forward_q;
  logic        far_forward_q;
  logic [36:0] old_value_q;
  logic        old_sticky_q;
  logic        old_nan_q;
  logic        old_inf_q;
  logic        old_sign_q;
  logic        old_neg_zero_q;
  logic        prod_nan_q;
  logic        prod_inf_q;
  logic        prod_sign_q;
  logic        prod_neg_zero_q;
  logic [10:0] anchor_q;
  logic [5:0]  old_shift_q;
  logic [5:0]  prod_shift_q;
  logic        cflag_q;
  logic        prod_sticky0_q;
  logic        prod_sticky1_q;

  gat_clock_gate u_gate_d8 (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gclk        (gclk_d8)
  );

  always_ff @(posedge gclk_d8) begin
    near_forward_q  <= near_forward;
    far_forward_q   <= far_forward && !near_forward;
    prod_nan_q      <= prod_nan;
    prod_inf_q      <= prod_inf;
    prod_sign_q     <= prod_sign;
    prod_neg_zero_q <= prod_sign && prod_zeros == 6'd63 && !prod_nan && !prod_inf;
    anchor_q        <= anchor_d8;
    old_shift_q     <= old_shift_d8;
    prod_shift_q    <= prod_shift_d8;
    cflag_q         <= cflag_d8;
    prod_sticky0_q  <= prod_sticky0_d8;
    prod_sticky1_q  <= prod_sticky1_d8;
    if (far_forward && !near_forward) begin
      old_value_q    <= sum;
      old_sticky_q   <= sum_sticky;
      old_nan_q      <= sum_nan;
      old_inf_q      <= sum_inf;
      old_sign_q     <= sum_inf_sign;
      old_neg_zero_q <= sum_neg_zero;
    end else begin
      old_value_q    <= row_value;
      old_sticky_q   <= 1'b0;
      old_nan_q      <= old_special && old_word[22:0] != 23'd0;
      old_inf_q      <= old_special && old_word[22:0] == 23'd0;
      old_sign_q     <= old_sign;
      old_neg_zero_q <= old_zero && old_sign;
    end
  end

  // D9 OPERANDS
  logic [36:0] old_value;
  logic        old_sticky;
  logic        old_nan;
  logic        old_inf;
  logic        old_inf_sign;
  logic        old_neg_zero;

  assign bump         = cflag_q && sum_carry;
  assign anchor_next  = anchor_q + {10'd0, bump};
  assign old_value    = near_forward_q ? sum : old_value_q;
  assign old_sticky   = near_forward_q ? sum_sticky : old_sticky_q;
  assign old_nan      = near_forward_q ? sum_nan : old_nan_q;
  assign old_inf      = near_forward_q ? sum_inf : old_inf_q;
  assign old_inf_sign = near_forward_q ? sum_inf_sign : old_sign_q;
  assign old_neg_zero = near_forward_q ? sum_neg_zero : old_neg_zero_q;

  // D9 ALIGN
  logic [5:0]  old_shift;
  logic [36:0] old_aligned;
  logic [36:0] old_lost_mask;
  logic        old_lost;
  logic [34:0] prod_placed;
  logic [34:0] prod_shifted;
  logic [34:0] prod_aligned;
  logic        prod_lost;
  logic [36:0] prod_term;
  logic        prod_carry_in;

  assign old_shift     = bump ? 6'd1 : old_shift_q;
  assign old_aligned   = 37'($signed(old_value) >>> old_shift);
  assign old_lost_mask = old_shift > 6'd36 ? {37{1'b1}} : ~({37{1'b1}} << old_shift);
  assign old_lost      = |(old_value & old_lost_mask);

  assign prod_placed   = {product, 3'b000};
  assign prod_shifted  = prod_placed >> prod_shift_q;
  assign prod_aligned  = bump ? {1'b0, prod_shifted[34:1]} : prod_shifted;
  assign prod_lost     = bump ? prod_sticky1_q : prod_sticky0_q;

  // A negative product enters as its ones' complement. Adding one makes it
  // exact, unless bits were lost, where the floor is the complement itself.
  assign prod_term     = prod_sign_q ? ~{2'b00, prod_aligned} : {2'b00, prod_aligned};
  assign prod_carry_in = prod_sign_q && !prod_lost;

  // D9 ADD
  logic [36:0] total;
  logic        total_nan;
  logic        total_inf;
  logic        total_inf_sign;

  assign total          = old_aligned + prod_term + {36'd0, prod_carry_in};
  assign total_nan      = old_nan || prod_nan_q || (old_inf && prod_inf_q && old_inf_sign != prod_sign_q);
  assign total_inf      = !total_nan && (old_inf || prod_inf_q);
  assign total_inf_sign = old_inf ? old_inf_sign : prod_sign_q;

  // D9 REGISTER
  logic gclk_d9;

  gat_clock_gate u_gate_d9 (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gclk        (gclk_d9)
  );

  always_ff @(posedge gclk_d9) begin
    sum           <= total;
    sum_carry     <= total[36] != total[35];
    sum_sticky    <= old_sticky || old_lost || prod_lost;
    sum_anchor    <= anchor_next;
    sum_nan       <= total_nan;
    sum_inf       <= total_inf;
    sum_inf_sign  <= total_inf_sign;
    sum_neg_zero  <= old_neg_zero && prod_neg_zero_q;
    sum_prod_nan  <= prod_nan_q;
    sum_prod_inf  <= prod_inf_q;
    sum_prod_sign <= prod_sign_q;
    sum_near_forward <= near_forward_q;
    sum_far_forward  <= far_forward_q;
  end

endmodule
