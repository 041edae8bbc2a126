// Egress: result credits in destination order and a four-beat output queue.
module gat_egress
  import gat_pkg::*;
#(
  parameter int LANES = 8,
  localparam int RES_W = 16 * LANES
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       tiles_ready,    // every tile has shown tile_idle since reset

  input  logic [TILES-1:0]           res_valid,
  input  logic [TILES-1:0][RES_W-1:0] res_data,
  output logic [TILES-1:0]           res_credit,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [RES_W-1:0]           out_data,
  output logic                       out_last,
  output logic                       result_sent
);

  localparam int DEPTH = 4;

  // CREDITS
  // A credit stays taken until its beat has left on out_*, so the queue
  // always has room for every beat that a tile may send. No credit goes out
  // before every tile has left reset and cleared its macros, because a tile
  // in reset would lose it.
  logic [2:0] tile;
  logic [7:0] granted;                       // credits to the current tile, up to 128
  logic [6:0] received;
  logic [2:0] taken;                         // credits whose beat has not left
  logic       give;
  logic       send;
  logic       arrive;
  logic       tile_done;

  logic [TILES-1:0] current;
  logic [RES_W-1:0] arrive_data;

  always_comb begin
    arrive_data = '0;
    for (int t = 0; t < TILES; t++) begin
      current[t] = tile == 3'(t);
      if (current[t])
        arrive_data = res_data[t];
    end
  end

  assign send      = out_valid && out_ready;
  assign give      = tiles_ready && !granted[7] && (taken != 3'(DEPTH) || send);
  assign arrive    = (res_valid & current) != '0;
  assign tile_done = arrive && received == 7'd127;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile       <= '0;
      granted    <= '0;
      received   <= '0;
      taken      <= '0;
      res_credit <= '0;
    end else begin
      if (tile_done) begin
        tile    <= tile == 3'(TILES - 1) ? 3'd0 : tile + 3'd1;
        granted <= '0;
      end else if (give) begin
        granted <= granted + 8'd1;
      end
      if (arrive)
        received <= received + 7'd1;
      taken <= taken + 3'(give) - 3'(send);
      res_credit <= give ? current : '0;
    end
  end

  // OUTPUT QUEUE
  // Entry 0 drives the port. Beats shift towards it as they leave.
  logic [RES_W-1:0] entry_data [DEPTH];
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_valid;
  logic [RES_W-1:0] shift_data [DEPTH];
  logic [DEPTH-1:0] shift_last;
  logic [DEPTH-1:0] shift_valid;
  logic [DEPTH-1:0] put;
  logic             arrive_last;

  assign arrive_last = tile == 3'(TILES - 1) && received == 7'd127;

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      if (send && k < DEPTH - 1) begin
        shift_data[k]  = entry_data[k + 1];
        shift_last[k]  = entry_last[k + 1];
        shift_valid[k] = entry_valid[k + 1];
      end else begin
        shift_data[k]  = entry_data[k];
        shift_last[k]  = entry_last[k];
        shift_valid[k] = entry_valid[k] && !send;
      end
    end
    for (int k = 0; k < DEPTH; k++)
      put[k] = arrive && !shift_valid[k] && (k == 0 || shift_valid[k - 1]);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (put[k]) begin
        entry_data[k] <= arrive_data;
        entry_last[k] <= arrive_last;
      end else begin
        entry_data[k] <= shift_data[k];
        entry_last[k] <= shift_last[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= shift_valid | put;
  end

  assign out_valid   = entry_valid[0];
  assign out_data    = entry_data[0];
  assign out_last    = entry_last[0];
  assign result_sent = send;

  // CHECKS
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    taken <= 3'(DEPTH));
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    arrive |-> !shift_valid[DEPTH-1]);
  current_tile_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (res_valid & ~current) == '0);
  valid_in_reset: assert property (@(posedge clk) rst_n === 1'b0 |=> !out_valid);

endmodule
