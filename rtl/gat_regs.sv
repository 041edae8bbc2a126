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
  logic       phase_valid;
  logic       phase_write;
  logic [3:0] phase_index;
  logic       phase_bad;
  logic       phase_core;
  logic       error_second;

  always_ff @(posedge hclk) begin
    if (ahb_hready)
      phase_valid <= accept;
    if (ahb_hready && accept) begin
      phase_write <= ahb_hwrite;
      phase_index <= index;
      phase_bad   <= !mapped || ahb_hsize != 3'd2;
      phase_core  <= core_bound;
    end
  end

  // RESET STATES
  // The bus side follows the synchronizer output, which falls with the pin,
  // so every transfer completes at once while the pin is low. In the cycle
  // after the output rises and before rst_n does, the pin is known to be
  // high, so a transfer there waits for the registers instead.
  logic quiet;
  logic settling;
  logic active;

  assign quiet    = !rst_sync_n;
  assign settling = rst_sync_n && !rst_n;
  assign active   = rst_sync_n && rst_n;

  // DEFERRED WRITE
  // A write completed while the bus side is in reset is kept here, because a
  // master may make one in the first cycle after the pin rises. In the first
  // active cycle the age reads 1 or 3 for a write whose data phase was in one
  // of the last two cycles before rst_sync_n rose, and only such a write is
  // performed. It takes two cycles because the synchronizer can take the pin
  // an edge late. The age shifts in ones so that it is known from any start
  // state.
  logic        deferred_capture;
  logic [3:0]  deferred_index;
  logic        deferred_bad;
  logic        deferred_core;
  logic [31:0] deferred_data;
  logic [2:0]  deferred_age;
  logic        deferred_live;
  logic        deferred_drop;
  logic        deferred_wait;
  logic        deferred_perform;
  logic        busy;
  logic        core_in_reset;

  assign busy          = write_toggle != write_ack_sync;
  assign core_in_reset = !core_seen_n;

  assign deferred_capture = quiet && phase_valid && phase_write && ahb_hready;
  assign deferred_live    = active && !deferred_age[2];
  assign deferred_drop    = deferred_live && (deferred_bad || (deferred_core && core_in_reset));
  assign deferred_wait    = deferred_live && !deferred_drop && deferred_core && busy;
  assign deferred_perform = deferred_live && !deferred_drop && !deferred_wait;

  always_ff @(posedge hclk) begin
    if (deferred_capture) begin
      deferred_index <= phase_index;
      deferred_bad   <= phase_bad;
      deferred_core  <= phase_core;
      deferred_data  <= ahb_hwdata;
      deferred_age   <= '0;
    end else if (deferred_drop || deferred_perform) begin
      deferred_age   <= '1;
    end else if (!deferred_wait) begin
      deferred_age   <= {deferred_age[1:0], 1'b1};
    end
  end

  // RESPONSE
  logic held;
  logic error_first;
  logic wait_write;
  logic perform;

  assign held        = phase_valid && (settling || deferred_live);
  assign error_first = phase_valid && active && !deferred_live && !error_second
                       && (phase_bad || (phase_core && core_in_reset));
  assign wait_write  = phase_valid && active && !deferred_live && !error_second && !error_first
                       && phase_core && phase_write && busy;
  assign perform     = phase_valid && active && !deferred_live && !error_second && !error_first
                       && !wait_write;

  always_ff @(posedge hclk)
    error_second <= error_first;

  assign ahb_hreadyout = !(held || error_first || wait_write);
  assign ahb_hresp     = error_first || (phase_valid && error_second);

  // LOCAL REGISTERS
  logic        write_any;
  logic [3:0]  write_index;
  logic [31:0] write_word;
  logic [31:0] scratch;
  logic [15:0] slope;
  logic        write_scratch;
  logic        write_slope;
  logic        write_core;

  // The slot is selected whenever it is live, which keeps the select off the
  // long response logic, because no bus transfer is performed then.
  assign write_any     = deferred_perform || (perform && phase_write);
  assign write_index   = deferred_live ? deferred_index : phase_index;
  assign write_word    = deferred_live ? deferred_data : ahb_hwdata;
  assign write_scratch = write_any && write_index == REG_SCRATCH;
  assign write_slope   = write_any && write_index == REG_SLOPE;
  assign write_core    = write_any && (write_index == REG_SLOPE || write_index == REG_CONTROL);

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      scratch <= '0;
      slope   <= SLOPE_RESET;
    end else begin
      if (write_scratch)
        scratch <= write_word;
      if (write_slope)
        slope <= write_word[15:0];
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
      write_control <= write_index == REG_CONTROL;
      write_data    <= write_index == REG_CONTROL ? write_word : {16'd0, write_word[15:0]};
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
