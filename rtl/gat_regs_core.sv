// Core side of the register block: configuration writes in, status snapshots out.
module gat_regs_core
  import gat_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        fabric_rst_n,      // register block reset, from hclk

  // CORE-BOUND WRITES (from hclk)
  input  logic        write_toggle,
  input  logic        write_control,     // CONTROL, else SLOPE
  input  logic [31:0] write_data,
  output logic        write_ack,

  output logic        cfg_valid,
  output logic [4:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic        clear,

  // STATUS (to hclk)
  input  logic [31:0] edge_count,
  input  logic [31:0] bad_edge_count,
  input  logic [31:0] bad_beat_count,
  input  logic [31:0] batch_count,
  input  logic [31:0] result_count,
  input  logic        sticky_error,
  input  logic        batch_active,
  input  logic        tiles_clearing,
  output logic [31:0] held_edges,
  output logic [31:0] held_bad_edges,
  output logic [31:0] held_bad_beats,
  output logic [31:0] held_batches,
  output logic [31:0] held_results,
  output logic [2:0]  held_flags,        // tiles clearing, batch in progress, sticky error
  output logic        status_toggle,
  input  logic        status_ack
);

  // SYNCHRONIZERS
  logic fabric_seen_n;
  logic write_toggle_sync;
  logic status_ack_sync;

  gat_sync2 u_fabric_reset (
    .clk (clk),
    .d   (fabric_rst_n),
    .q   (fabric_seen_n)
  );

  gat_sync2 u_write_toggle (
    .clk (clk),
    .d   (write_toggle),
    .q   (write_toggle_sync)
  );

  gat_sync2 u_status_ack (
    .clk (clk),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  // The handshake state stays in reset while either side is, so that both
  // sides leave reset with their toggles equal.
  logic handshake_rst_n;

  assign handshake_rst_n = rst_n && fabric_seen_n;

  // CORE-BOUND WRITE
  // The held word on the hclk side is stable from its toggle until the
  // acknowledge returns, so it is sampled once the synchronized toggle moves.
  // A configuration write that lands while the tiles still clear their
  // macros after reset is kept and sent once they are ready, because a tile
  // takes no configuration write before it raises tile_idle.
  logic write_new;
  logic cfg_waiting;
  logic cfg_send;

  assign write_new = write_toggle_sync != write_ack;
  assign cfg_send  = !tiles_clearing && (cfg_waiting || (write_new && !write_control));

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      write_ack   <= 1'b0;
      cfg_valid   <= 1'b0;
      cfg_waiting <= 1'b0;
      clear       <= 1'b0;
    end else begin
      write_ack   <= write_toggle_sync;
      cfg_valid   <= cfg_send;
      cfg_waiting <= tiles_clearing && (cfg_waiting || (write_new && !write_control));
      clear       <= write_new && write_control && write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (write_new && !write_control)
      cfg_data <= write_data;
  end

  // SLOPE is the only configuration register of the base revision.
  assign cfg_addr = CFG_SLOPE;

  // STATUS SNAPSHOT
  // A new snapshot is taken as soon as the last one is acknowledged, which
  // refreshes the hclk copies every six to seven hclk cycles.
  logic status_free;

  assign status_free = status_toggle == status_ack_sync;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n)
      status_toggle <= 1'b0;
    else if (status_free)
      status_toggle <= !status_toggle;
  end

  always_ff @(posedge clk) begin
    if (handshake_rst_n && status_free) begin
      held_edges     <= edge_count;
      held_bad_edges <= bad_edge_count;
      held_bad_beats <= bad_beat_count;
      held_batches   <= batch_count;
      held_results   <= result_count;
      held_flags     <= {tiles_clearing, batch_active, sticky_error};
    end
  end

endmodule
