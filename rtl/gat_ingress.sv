// Ingress skid buffer with a registered ready.
module gat_ingress
  import gat_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            tiles_ready,       // every tile has shown tile_idle since reset

  input  logic            in_valid,
  output logic            in_ready,
  input  logic [IN_W-1:0] in_data,

  output logic            beat_valid,
  output logic [IN_W-1:0] beat_data,
  input  logic            beat_take
);

  logic            head_valid;
  logic            skid_valid;
  logic [IN_W-1:0] head_data;
  logic [IN_W-1:0] skid_data;
  logic            ready_q;
  logic            accept;
  logic            take;
  logic            head_free;
  logic [1:0]      entries_next;

  assign accept    = in_valid && ready_q;
  assign take      = head_valid && beat_take;
  assign head_free = !head_valid || take;

  assign entries_next = 2'(head_valid) + 2'(skid_valid) + 2'(accept) - 2'(take);

  // ENTRIES
  always_ff @(posedge clk) begin
    if (head_free && skid_valid)
      head_data <= skid_data;
    else if (head_free && accept)
      head_data <= in_data;
    if (accept && !(head_free && !skid_valid))
      skid_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= entries_next != 2'd0;
      skid_valid <= entries_next == 2'd2;
      ready_q    <= tiles_ready && entries_next != 2'd2;
    end
  end

  assign in_ready   = ready_q;
  assign beat_valid = head_valid;
  assign beat_data  = head_data;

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

  ready_in_reset: assert property (@(posedge clk) disable iff (!reset_seen)
    $past(rst_n) !== 1'b0 || !in_ready);
  no_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(skid_valid && !take && accept));

endmodule
