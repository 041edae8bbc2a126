// Crossbar port register and the eight-entry input buffer of the destination side.
module gat_dst_input
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            xbar_in_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [payload_width(LANES)-1:0] xbar_in_data,    // the relation field is not used here
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            pop,
  output logic                            head_valid,
  output logic                            head_end,
  output logic                            head_parity,
  output logic [6:0]                      head_row,
  output logic [15:0]                     head_score,
  output logic [16*LANES-1:0]             head_features,
  output logic                            empty            // port register and buffer
);

  localparam int FW      = 16 * LANES;
  localparam int ENTRY_W = FW + 25;
  localparam int DEPTH   = 8;

  // PORT REGISTER
  logic               port_valid;
  logic [ENTRY_W-1:0] port_entry;
  logic               gclk_port;

  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= xbar_in_valid;
  end

  gat_clock_gate u_gate_port (
    .clk         (clk),
    .enable      (xbar_in_valid),
    .test_enable (scan_en),
    .gclk        (gclk_port)
  );

  always_ff @(posedge gclk_port)
    port_entry <= {xbar_in_data[pl_parity_bit(LANES)],
                   xbar_in_data[pl_end_bit(LANES)],
                   xbar_in_data[pl_row_lsb(LANES) +: 7],
                   xbar_in_data[pl_score_lsb(LANES) +: 16],
                   xbar_in_data[FW-1:0]};

  // POINTERS
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (port_valid)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, port_valid} - {3'd0, pop};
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

  // The crossbar sends only against credits, so a full buffer never takes
  // another entry.
  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(port_valid && count == 4'd8 && !pop))
        else $error("input buffer overflow");
  end

  // ENTRIES
  logic [DEPTH-1:0][ENTRY_W-1:0] entries;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    gat_dst_stage #(.WIDTH(ENTRY_W)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (port_valid && write_pointer == 3'(i)),
      .d       (port_entry),
      .q       (entries[i])
    );
  end

  // HEAD
  logic [ENTRY_W-1:0] head;

  assign head          = entries[read_pointer];
  assign head_valid    = count != 4'd0;
  assign head_parity   = head[FW+24];
  assign head_end      = head[FW+23];
  assign head_row      = head[FW+16 +: 7];
  assign head_score    = head[FW +: 16];
  assign head_features = head[FW-1:0];
  assign empty         = count == 4'd0 && !port_valid;

endmodule
