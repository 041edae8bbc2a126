// Exact 24x24 significand product of one lane in two stages, shared by the edge path and the sweep.
module gat_lane_mul (
  input  logic        clk,
  input  logic        scan_en,
  input  logic [2:0]  enable,         // loads the input, first-half and product registers
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] product
);

  // INPUT REGISTER
  logic        gclk_in;
  logic [23:0] a_q;
  logic [23:0] b_q;

  gat_clock_gate u_gate_in (
    .clk         (clk),
    .enable      (enable[0]),
    .test_enable (scan_en),
    .gclk        (gclk_in)
  );

  always_ff @(posedge gclk_in) begin
    a_q <= a;
    b_q <= b;
  end

  // FIRST HALF
  // Three 24x8 products, one for each byte of b, are registered and added in
  // the second half, which balances the two stages.
  logic        gclk_half;
  logic [31:0] low_part;
  logic [31:0] middle_part;
  logic [31:0] high_part;

  gat_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (enable[1]),
    .test_enable (scan_en),
    .gclk        (gclk_half)
  );

  always_ff @(posedge gclk_half) begin
    low_part    <= a_q * b_q[7:0];
    middle_part <= a_q * b_q[15:8];
    high_part   <= a_q * b_q[23:16];
  end

  // SECOND HALF
  logic gclk_out;

  gat_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (enable[2]),
    .test_enable (scan_en),
    .gclk        (gclk_out)
  );

  always_ff @(posedge gclk_out)
    product <= {high_part, 16'd0} + {8'd0, middle_part, 8'd0} + {16'd0, low_part};

endmodule
