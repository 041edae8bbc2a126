// Tile configuration: pending and active LeakyReLU slope and the negative exp constant.
module gat_tile_cfg
  import gat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_addr,
  input  logic [15:0] cfg_data,
  input  logic        batch_go,
  output logic [23:0] k_neg
);

  logic [15:0] slope_pending;
  logic [15:0] slope_active;

  // PENDING AND ACTIVE SLOPE
  // A write in the batch_go cycle lands in the pending register after the
  // active one has taken the old value, so it waits for the next boundary.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slope_pending <= SLOPE_RESET;
      slope_active  <= SLOPE_RESET;
    end else begin
      if (cfg_valid && cfg_addr == CFG_SLOPE)
        slope_pending <= cfg_data;
      if (batch_go)
        slope_active <= slope_pending;
    end
  end

  // SLOPE CLASS AND PRODUCT
  logic       slope_sign;
  logic [7:0] slope_exponent;
  logic [6:0] slope_fraction;
  logic       slope_zero;
  logic       slope_full;
  logic [4:0] shift_next;

  assign slope_sign     = slope_active[15];
  assign slope_exponent = slope_active[14:7];
  assign slope_fraction = slope_active[6:0];

  // Negative values, NaN, zero and values below 2^-32 of K_POS give zero.
  assign slope_zero = slope_sign
                    || slope_exponent < 8'd103
                    || (slope_exponent == 8'hff && slope_fraction != 7'd0);
  assign slope_full = slope_exponent >= 8'd127;
  assign shift_next = 5'(8'd134 - slope_exponent);

  logic [31:0] product;
  logic [4:0]  shift;
  logic        zero_q;
  logic        full_q;

  always_ff @(posedge clk) begin
    product <= {24'd0, 1'b1, slope_fraction} * {8'd0, K_POS};
    shift   <= shift_next;
    zero_q  <= slope_zero;
    full_q  <= slope_full;
  end

  // NEGATIVE CONSTANT
  logic [23:0] shifted;

  assign shifted = 24'(product >> shift);

  always_ff @(posedge clk) begin
    if (zero_q)
      k_neg <= 24'd0;
    else if (full_q)
      k_neg <= K_POS;
    else
      k_neg <= shifted;
  end

endmodule
