// Round-robin arbiter and input-buffer credit counter of one crossbar output.
module gat_xbar_arbiter
  import gat_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [TILES-1:0] request,
  input  logic             credit_return,    // xbar_in_credit of the output tile
  output logic [TILES-1:0] grant_next,
  output logic [TILES-1:0] grant             // registered
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic [3:0]       credits;
  logic [TILES-1:0] above;                   // inputs after the last one granted
  logic [TILES-1:0] masked;
  logic [TILES-1:0] first_masked;
  logic [TILES-1:0] first_any;
  logic [TILES-1:0] mask_next;
  logic [3:0]       credits_less;
  logic [3:0]       credits_more;
  logic             granted_last;
  logic             available;

  // ROUND ROBIN
  assign masked       = request & above;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant_next   = !available   ? '0
                      : masked != '0 ? first_masked
                      :                first_any;
  assign mask_next    = ~((grant_next << 1) - 1'b1);

  // CREDITS
  // The counter takes last cycle's grant from the grant register, so no
  // arithmetic follows the arbitration in the request cycle. The credit that
  // grant used is taken off here, from registers alone.
  assign granted_last = grant != '0;
  assign available    = credits != {3'd0, granted_last};
  assign credits_less = credits - 4'd1;
  assign credits_more = credits + 4'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant   <= '0;
      above   <= '1;
      credits <= CREDITS;
    end else begin
      grant   <= grant_next;
      if (grant_next != '0)
        above <= mask_next;
      if (granted_last && !credit_return)
        credits <= credits_less;
      else if (!granted_last && credit_return)
        credits <= credits_more;
    end
  end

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

  one_grant: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (grant & (grant - 1'b1)) == '0);
  credit_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    credits <= CREDITS);

endmodule
