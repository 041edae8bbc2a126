// Egress: result credits in destination order, a result queue and the output register.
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

  // Fifteen credits cover the loop from a credit to its beat's arrival (about
  // twelve cycles), so the sweep sends one beat a cycle while out_ready is
  // high. The tile counts at most fifteen credits.
  localparam int DEPTH = 15;

  // CREDITS
  // A credit stays taken until its beat has left on out_*, so the queue
  // always has room for every beat that a tile may send. No credit goes out
  // before every tile has left reset and cleared its macros, because a tile
  // in reset would lose it.
  logic [2:0] tile;
  logic [7:0] granted;                       // credits to the current tile, up to 128
  logic [6:0] received;
  logic [4:0] taken;                         // credits whose beat has not left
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
  assign give      = tiles_ready && !granted[7] && (taken != 5'(DEPTH) || send);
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
      taken <= taken + 5'(give) - 5'(send);
      res_credit <= give ? current : '0;
    end
  end

  // RESULT QUEUE
  // Beats wait in a circular queue, and the output register takes the oldest
  // one whenever it is empty or its beat leaves.
  logic [RES_W-1:0] queue_data [16];
  logic [15:0]      queue_last;
  logic [3:0]       write_index;
  logic [3:0]       read_index;
  logic [4:0]       queued;
  logic             arrive_last;
  logic             load;

  assign arrive_last = tile == 3'(TILES - 1) && received == 7'd127;
  assign load        = queued != 5'd0 && (!out_valid || out_ready);

  always_ff @(posedge clk) begin
    if (arrive) begin
      queue_data[write_index] <= arrive_data;
      queue_last[write_index] <= arrive_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      queued      <= '0;
    end else begin
      if (arrive)
        write_index <= write_index + 4'd1;
      if (load)
        read_index <= read_index + 4'd1;
      queued <= queued + 5'(arrive) - 5'(load);
    end
  end

  // OUTPUT REGISTER
  logic [RES_W-1:0] data_q;
  logic             last_q;
  logic             valid_q;

  always_ff @(posedge clk) begin
    if (load) begin
      data_q <= queue_data[read_index];
      last_q <= queue_last[read_index];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else if (load)
      valid_q <= 1'b1;
    else if (send)
      valid_q <= 1'b0;
  end

  assign out_valid   = valid_q;
  assign out_data    = data_q;
  assign out_last    = last_q;
  assign result_sent = send;

  // CHECKS
  // Checks start once this module's reset has been low for eight edges in a
  // row. The reset pipeline, seven flops from a pin to a tile's units, can
  // power up holding shorter pulses, which leave other units and the history
  // of $past random, while the minimum reset is 16 edges. The flags are bits
  // with initializers, so they start at 0 from any random state, and
  // synthesis warns of the start value and drops them as unread. A time limit
  // could not follow the reset, and a sequence cannot remember it.
  bit [7:0] reset_history = '0;
  bit       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
    reset_seen    <= reset_seen || reset_history == '1;
  end

  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    taken <= 5'(DEPTH));
  queue_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !arrive || queued != 5'(DEPTH));
  current_tile_only: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (res_valid & ~current) == '0);
  valid_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    $past(rst_n) !== 1'b0 || !out_valid);

endmodule
