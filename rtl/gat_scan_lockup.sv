// Scan lockup latches in front of a tile's scan inputs. Each is open while
// the clock is low, so a bit launched by the previous tile's last flop on a
// rising edge reaches this tile's first flop only at the next rising edge,
// whatever the skew between the two tiles' trees.
module gat_scan_lockup #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    DLLx1_ASAP7_75t_R u_latch (
      .CLK (clk),
      .D   (d[i]),
      .Q   (q[i])
    );
  end

endmodule
