// Error and activity counters of the core and the sticky error bit.
module gat_core_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,             // CONTROL [0] written with 1

  input  logic [3:0]  good_edges,        // events of this cycle
  input  logic [3:0]  bad_edges,
  input  logic        bad_beat,
  input  logic        error,
  input  logic        batch_go,
  input  logic        result_sent,

  output logic [31:0] edge_count,
  output logic [31:0] bad_edge_count,
  output logic [31:0] bad_beat_count,
  output logic [31:0] batch_count,
  output logic [31:0] result_count,
  output logic        sticky_error
);

  // EVENTS
  logic [3:0] good_q;
  logic [3:0] bad_q;
  logic       bad_beat_q;
  logic       error_q;
  logic       batch_q;
  logic       result_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      good_q     <= '0;
      bad_q      <= '0;
      bad_beat_q <= 1'b0;
      error_q    <= 1'b0;
      batch_q    <= 1'b0;
      result_q   <= 1'b0;
    end else begin
      good_q     <= good_edges;
      bad_q      <= bad_edges;
      bad_beat_q <= bad_beat;
      error_q    <= error;
      batch_q    <= batch_go;
      result_q   <= result_sent;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      edge_count     <= '0;
      bad_edge_count <= '0;
      bad_beat_count <= '0;
      batch_count    <= '0;
      result_count   <= '0;
      sticky_error   <= 1'b0;
    end else begin
      edge_count     <= edge_count + 32'(good_q);
      bad_edge_count <= bad_edge_count + 32'(bad_q);
      bad_beat_count <= bad_beat_count + 32'(bad_beat_q);
      batch_count    <= batch_count + 32'(batch_q);
      result_count   <= result_count + 32'(result_q);
      sticky_error   <= sticky_error || error_q;
    end
  end

endmodule
