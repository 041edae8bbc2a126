// AHB-Lite register block on the fabric clock.
module gat_regs
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic        hclk,
  input  logic        rst_n,             // unit reset
  input  logic        rst_sync_n,        // reset synchronizer output, a cycle ahead of rst_n
  input  logic        core_rst_n,        // core side reset, from clk

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // CORE-BOUND WRITES (to clk)
  output logic        write_toggle,
  output logic        write_control,     // CONTROL, else SLOPE
  output logic [31:0] write_data,
  input  logic        write_ack,

  // STATUS (from clk)
  input  logic [31:0] held_edges,
  input  logic [31:0] held_bad_edges,
  input  logic [31:0] held_bad_beats,
  input  logic [31:0] held_batches,
  input  logic [31:0] held_results,
  input  logic [2:0]  held_flags,
  input  logic        status_toggle,
  output logic        status_ack
);

  // REGISTER MAP (word index)
  localparam logic [3:0] REG_ID        = 4'd0;
  localparam logic [3:0] REG_SCRATCH   = 4'd1;
  localparam logic [3:0] REG_STATUS    = 4'd2;
  localparam logic [3:0] REG_SLOPE     = 4'd4;
  localparam logic [3:0] REG_CONTROL   = 4'd5;
  localparam logic [3:0] REG_EDGES     = 4'd8;
  localparam logic [3:0] REG_BAD_EDGES = 4'd9;
  localparam logic [3:0] REG_BAD_BEATS = 4'd10;
  localparam logic [3:0] REG_BATCHES   = 4'd11;
  localparam logic [3:0] REG_RESULTS   = 4'd12;

  localparam logic [15:0] ID_CODE  = 16'h4741;
  localparam logic [7:0]  REVISION = 8'd0;

  // SYNCHRONIZERS
  logic core_seen_n;
  logic write_ack_sync;
  logic status_toggle_sync;

  gat_sync2 u_core_reset (
    .clk (hclk),
    .d   (core_rst_n),
    .q   (core_seen_n)
  );

  gat_sync2 u_write_ack (
    .clk (hclk),
    .d   (write_ack),
    .q   (write_ack_sync)
  );

  gat_sync2 u_status_toggle (
    .clk (hclk),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  logic handshake_rst_n;

  assign handshake_rst_n = rst_n && core_seen_n;

  // ADDRESS PHASE
  logic       accept;
  logic [3:0] index;
  logic       known;
  logic       mapped;
  logic       core_bound;

  assign accept = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign index  = ahb_haddr[5:2];

  always_comb begin
    case (index)
      REG_ID, REG_SCRATCH, REG_STATUS, REG_SLOPE, REG_CONTROL,
      REG_EDGES, REG_BAD_EDGES, REG_BAD_BEATS, REG_BATCHES, REG_RESULTS:
        known = 1'b1;
      default:
        known = 1'b0;
    endcase
  end

  assign mapped     = known && ahb_haddr[11:6] == 6'd0 && ahb_haddr[1:0] == 2'd0;
  assign core_bound = index == REG_SLOPE || index == REG_CONTROL;

  // DATA PHASE
  // The data phase registers have no reset of their own. A transfer taken
  // while the block's reset is still asserted after hrst_n rises is held
  // here until the reset ends. The pin itself is not visible, so a data
  // phase is dropped instead once three cycles have passed since the last
  // transfer was taken with the synchronizer output still low. That clears
  // power-up state and a transfer cut off by hrst_n, while a transfer from
  // the first cycles after the pin rises sees the output rise in time. The
  // age shifts in ones so that it is known from any start state.
  logic       phase_valid;
  logic       phase_write;
  logic [3:0] phase_index;
  logic       phase_bad;
  logic       phase_core;
  logic [2:0] phase_age;
  logic       phase_drop;
  logic       error_second;

  assign phase_drop = !rst_sync_n && &phase_age;

  always_ff @(posedge hclk) begin
    if (ahb_hready && accept)
      phase_valid <= 1'b1;
    else if (phase_drop || ahb_hready)
      phase_valid <= 1'b0;
    if (ahb_hready && accept) begin
      phase_write <= ahb_hwrite;
      phase_index <= index;
      phase_bad   <= !mapped || ahb_hsize != 3'd2;
      phase_core  <= core_bound;
      phase_age   <= '0;
    end else begin
      phase_age   <= {phase_age[1:0], 1'b1};
    end
  end

  // RESPONSE
  logic busy;
  logic core_in_reset;
  logic held;
  logic error_first;
  logic wait_write;
  logic perform;

  assign busy          = write_toggle != write_ack_sync;
  assign core_in_reset = !core_seen_n;
  assign held          = phase_valid && !rst_n;
  assign error_first   = phase_valid && rst_n && !error_second
                         && (phase_bad || (phase_core && core_in_reset));
  assign wait_write    = phase_valid && rst_n && !error_second && !error_first
                         && phase_core && phase_write && busy;
  assign perform       = phase_valid && rst_n && !error_second && !error_first && !wait_write;

  always_ff @(posedge hclk)
    error_second <= error_first;

  assign ahb_hreadyout = !(held || error_first || wait_write);
  assign ahb_hresp     = error_first || (phase_valid && error_second);

  // LOCAL REGISTERS
  logic [31:0] scratch;
  logic [15:0] slope;
  logic        write_scratch;
  logic        write_slope;
  logic        write_core;

  assign write_scratch = perform && phase_write && phase_index == REG_SCRATCH;
  assign write_slope   = perform && phase_write && phase_index == REG_SLOPE;
  assign write_core    = perform && phase_write && phase_core;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      scratch <= '0;
      slope   <= SLOPE_RESET;
    end else begin
      if (write_scratch)
        scratch <= ahb_hwdata;
      if (write_slope)
        slope <= ahb_hwdata[15:0];
    end
  end

  // HELD WRITE
  always_ff @(posedge hclk) begin
    if (!handshake_rst_n)
      write_toggle <= 1'b0;
    else if (write_core)
      write_toggle <= !write_toggle;
  end

  always_ff @(posedge hclk) begin
    if (write_core) begin
      write_control <= phase_index == REG_CONTROL;
      write_data    <= phase_index == REG_CONTROL ? ahb_hwdata : {16'd0, ahb_hwdata[15:0]};
    end
  end

  // STATUS COPIES
  logic [31:0] edges;
  logic [31:0] bad_edges;
  logic [31:0] bad_beats;
  logic [31:0] batches;
  logic [31:0] results;
  logic [2:0]  flags;
  logic        status_new;

  assign status_new = status_toggle_sync != status_ack;

  always_ff @(posedge hclk) begin
    if (!handshake_rst_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_toggle_sync;
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      edges     <= '0;
      bad_edges <= '0;
      bad_beats <= '0;
      batches   <= '0;
      results   <= '0;
      flags     <= '0;
    end else if (handshake_rst_n && status_new) begin
      edges     <= held_edges;
      bad_edges <= held_bad_edges;
      bad_beats <= held_bad_beats;
      batches   <= held_batches;
      results   <= held_results;
      flags     <= held_flags;
    end
  end

  // READ DATA
  always_comb begin
    case (phase_index)
      REG_ID:        ahb_hrdata = {ID_CODE, 8'(LANES), REVISION};
      REG_SCRATCH:   ahb_hrdata = scratch;
      REG_STATUS:    ahb_hrdata = {27'd0, flags, busy, core_in_reset};
      REG_SLOPE:     ahb_hrdata = {16'd0, slope};
      REG_EDGES:     ahb_hrdata = edges;
      REG_BAD_EDGES: ahb_hrdata = bad_edges;
      REG_BAD_BEATS: ahb_hrdata = bad_beats;
      REG_BATCHES:   ahb_hrdata = batches;
      REG_RESULTS:   ahb_hrdata = results;
      default:       ahb_hrdata = '0;
    endcase
  end

endmodule
