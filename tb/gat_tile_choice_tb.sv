// Tile bench with the port-level edge choice checker on the bench's own nets to the tile.
`timescale 1ns / 1ps

module gat_tile_choice_tb;

  gat_tile_tb bench ();

  // The checker reads the nets that the released bench wires to the tile's
  // ports, so the bench and the design stay as they are.
  gat_edge_choice_check u_edge_choice_check (
    .clk       (bench.clk),
    .rst_n     (bench.rst_n),
    .src_valid (bench.src_valid),
    .src_kind  (bench.src_kind),
    .src_data  (bench.src_data),
    .batch_go  (bench.batch_go),
    .req_valid (bench.xbar_req_valid),
    .req_dest  (bench.xbar_req_dest),
    .req_data  (bench.xbar_req_data),
    .grant     (bench.xbar_grant)
  );

endmodule
