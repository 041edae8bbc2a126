// Pipeline stage register behind its own clock gate, without reset.
module gat_dst_stage #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gclk;

  gat_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge gclk)
    q <= d;

endmodule
