// Two-flop synchronizer for one level signal.
module gat_sync2 (
  input  logic clk,
  input  logic d,                      // from another clock domain
  output logic q
);

  logic stage1;
  logic stage2;

  // The flops have no reset: the sending side is held in reset for longer
  // than two receiving cycles, so both stages flush during any reset.
  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
