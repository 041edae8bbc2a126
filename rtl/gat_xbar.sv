// Six-by-six crossbar with one-cycle allocation and a registered switch.
module gat_xbar
  import gat_pkg::*;
#(
  parameter int LANES = 8,
  localparam int PL_W = payload_width(LANES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic [TILES-1:0]             req_valid,
  input  logic [TILES-1:0][2:0]        req_dest,
  input  logic [TILES-1:0][PL_W-1:0]   req_data,
  output logic [TILES-1:0]             grant,

  output logic [TILES-1:0]             out_valid,
  output logic [TILES-1:0][PL_W-1:0]   out_data,
  input  logic [TILES-1:0]             out_credit
);

  // SPINE INPUT
  logic [PL_W-1:0] payload [TILES];

  for (genvar i = 0; i < TILES; i++) begin : g_input
    logic            payload_clk;
    logic [PL_W-1:0] payload_q;

    gat_clock_gate u_gate (
      .clk         (clk),
      .enable      (req_valid[i]),
      .test_enable (scan_en),
      .gclk        (payload_clk)
    );

    always_ff @(posedge payload_clk)
      payload_q <= req_data[i];

    assign payload[i] = payload_q;
  end

  // ALLOCATION
  logic [TILES-1:0][TILES-1:0] request;       // [output][input]
  logic [TILES-1:0][TILES-1:0] grant_next;
  logic [TILES-1:0][TILES-1:0] granted;

  // An input that lost arbitration at an output last cycle is refused there
  // again, because its tile did not yet know and may have sent a younger
  // request to the same destination, which must not pass the refused one.
  // The losses are kept per output, so the rule costs the request one gate.
  logic [TILES-1:0][TILES-1:0] lost;          // [output][input]
  logic [TILES-1:0]            blocked;

  always_comb begin
    for (int o = 0; o < TILES; o++)
      for (int i = 0; i < TILES; i++)
        request[o][i] = req_valid[i] && !lost[o][i] && req_dest[i] == 3'(o);
  end

  always_comb begin
    for (int i = 0; i < TILES; i++) begin
      blocked[i] = 1'b0;
      for (int o = 0; o < TILES; o++)
        blocked[i] = blocked[i] || (lost[o][i] && req_dest[i] == 3'(o));
    end
  end

  for (genvar o = 0; o < TILES; o++) begin : g_output
    gat_xbar_arbiter u_arbiter (
      .clk           (clk),
      .rst_n         (rst_n),
      .request       (request[o]),
      .credit_return (out_credit[o]),
      .grant_next    (grant_next[o]),
      .grant         (granted[o])
    );
  end

  // GRANT TO THE TILES
  logic [TILES-1:0] input_granted;

  always_comb begin
    input_granted = '0;
    for (int o = 0; o < TILES; o++)
      input_granted = input_granted | grant_next[o];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= '0;
      lost  <= '0;
    end else begin
      grant <= input_granted;
      for (int o = 0; o < TILES; o++)
        lost[o] <= request[o] & ~grant_next[o];
    end
  end

  // SWITCH
  for (genvar o = 0; o < TILES; o++) begin : g_switch
    logic            output_clk;
    logic            selected_valid;
    logic [PL_W-1:0] selected;
    logic [PL_W-1:0] data_q;
    logic            valid_q;

    assign selected_valid = granted[o] != '0;

    always_comb begin
      selected = '0;
      for (int i = 0; i < TILES; i++)
        if (granted[o][i])
          selected = selected | payload[i];
    end

    gat_clock_gate u_gate (
      .clk         (clk),
      .enable      (selected_valid),
      .test_enable (scan_en),
      .gclk        (output_clk)
    );

    always_ff @(posedge output_clk)
      data_q <= selected;

    always_ff @(posedge clk) begin
      if (!rst_n)
        valid_q <= 1'b0;
      else
        valid_q <= selected_valid;
    end

    assign out_data[o]  = data_q;
    assign out_valid[o] = valid_q;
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

  request_dest: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (req_valid & ~blocked & ~(request[0] | request[1] | request[2] | request[3] | request[4] | request[5])) == '0);
  one_grant_per_input: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (granted[0] & granted[1]) == '0 && ((granted[0] | granted[1]) & granted[2]) == '0
    && ((granted[0] | granted[1] | granted[2]) & granted[3]) == '0
    && ((granted[0] | granted[1] | granted[2] | granted[3]) & granted[4]) == '0
    && ((granted[0] | granted[1] | granted[2] | granted[3] | granted[4]) & granted[5]) == '0);

endmodule
