// Graph-attention aggregation unit: six tiles under the shared top logic.
module gat_top
  import gat_pkg::*;
#(
  parameter int LANES = SIZE_LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 hclk,
  input  logic                 hrst_n,

  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [IN_W-1:0]      in_data,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [16*LANES-1:0]  out_data,
  output logic                 out_last,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata,

  input  logic                 scan_en,
  input  logic [6:0]           scan_in,
  output logic [6:0]           scan_out
);

  localparam int PL_W  = payload_width(LANES);
  localparam int RES_W = 16 * LANES;

  // CORE RESET
  // One flop per top unit, and two flops on the way to each tile.
  logic             core_rst_sync_n;
  logic             ingress_rst_n;
  logic             dealer_rst_n;
  logic             xbar_rst_n;
  logic             egress_rst_n;
  logic             batch_rst_n;
  logic             counters_rst_n;
  logic             regs_core_rst_n;
  logic [TILES-1:0] tile_rst_early_n;
  logic [TILES-1:0] tile_rst_n;

  gat_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_sync_n)
  );

  always_ff @(posedge clk) begin
    ingress_rst_n    <= core_rst_sync_n;
    dealer_rst_n     <= core_rst_sync_n;
    xbar_rst_n       <= core_rst_sync_n;
    egress_rst_n     <= core_rst_sync_n;
    batch_rst_n      <= core_rst_sync_n;
    counters_rst_n   <= core_rst_sync_n;
    regs_core_rst_n  <= core_rst_sync_n;
    tile_rst_early_n <= {TILES{core_rst_sync_n}};
    tile_rst_n       <= tile_rst_early_n;
  end

  // FABRIC RESET
  logic fabric_rst_sync_n;
  logic regs_rst_n;

  gat_reset_sync u_fabric_reset_sync (
    .clk       (hclk),
    .rst_in_n  (hrst_n),
    .rst_out_n (fabric_rst_sync_n)
  );

  always_ff @(posedge hclk)
    regs_rst_n <= fabric_rst_sync_n;

  // TILE PORTS
  logic [TILES-1:0]            src_valid;
  logic [1:0]                  src_kind;
  logic [SRC_W-1:0]            src_data;
  logic [TILES-1:0]            src_beat_credit;
  logic [TILES-1:0]            src_score_credit;
  logic [TILES-1:0]            src_rec_credit;
  logic [TILES-1:0][9:0]       src_level;
  logic [TILES-1:0]            xbar_req_valid;
  logic [TILES-1:0][2:0]       xbar_req_dest;
  logic [TILES-1:0][PL_W-1:0]  xbar_req_data;
  logic [TILES-1:0]            xbar_grant;
  logic [TILES-1:0]            xbar_in_valid;
  logic [TILES-1:0][PL_W-1:0]  xbar_in_data;
  logic [TILES-1:0]            xbar_in_credit;
  logic [TILES-1:0]            res_valid;
  logic [TILES-1:0][RES_W-1:0] res_data;
  logic [TILES-1:0]            res_credit;
  logic [TILES-1:0]            tile_idle;
  logic                        batch_go;
  logic                        cfg_valid;
  logic [4:0]                  cfg_addr;
  logic [31:0]                 cfg_data;
  logic [TILES:0][3:0]         chain;
  logic [TILES-1:0][3:0]       tile_scan_in;
  logic [TILES-1:0][3:0]       tile_scan_out;

  assign chain[0] = scan_in[3:0];

  // INGRESS AND DEALER
  logic            tiles_ready;
  logic            beat_valid;
  logic [IN_W-1:0] beat_data;
  logic            beat_take;
  logic            score_hold;
  logic            deal_record;
  logic            deal_end;
  logic            scores_settled;
  logic [3:0]      good_edges;
  logic [3:0]      bad_edges;
  logic            bad_beat;
  logic            deal_error;

  gat_ingress u_ingress (
    .clk         (clk),
    .rst_n       (ingress_rst_n),
    .tiles_ready (tiles_ready),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_take   (beat_take)
  );

  gat_dealer u_dealer (
    .clk              (clk),
    .rst_n            (dealer_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_take        (beat_take),
    .src_valid        (src_valid),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit),
    .src_score_credit (src_score_credit),
    .src_rec_credit   (src_rec_credit),
    .src_level        (src_level),
    .score_hold       (score_hold),
    .deal_record      (deal_record),
    .deal_end         (deal_end),
    .scores_settled   (scores_settled),
    .good_edges       (good_edges),
    .bad_edges        (bad_edges),
    .bad_beat         (bad_beat),
    .error            (deal_error)
  );

  // BATCH BOUNDARY
  logic batch_active;

  gat_batch u_batch (
    .clk            (clk),
    .rst_n          (batch_rst_n),
    .tile_idle      (tile_idle),
    .scores_settled (scores_settled),
    .deal_record    (deal_record),
    .deal_end       (deal_end),
    .batch_go       (batch_go),
    .score_hold     (score_hold),
    .tiles_ready    (tiles_ready),
    .batch_active   (batch_active)
  );

  // CROSSBAR
  gat_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (clk),
    .rst_n      (xbar_rst_n),
    .scan_en    (scan_en),
    .req_valid  (xbar_req_valid),
    .req_dest   (xbar_req_dest),
    .req_data   (xbar_req_data),
    .grant      (xbar_grant),
    .out_valid  (xbar_in_valid),
    .out_data   (xbar_in_data),
    .out_credit (xbar_in_credit)
  );

  // EGRESS
  logic result_sent;

  gat_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk         (clk),
    .rst_n       (egress_rst_n),
    .tiles_ready (tiles_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (res_credit),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_last    (out_last),
    .result_sent (result_sent)
  );

  // COUNTERS
  logic        clear;
  logic [31:0] edge_count;
  logic [31:0] bad_edge_count;
  logic [31:0] bad_beat_count;
  logic [31:0] batch_count;
  logic [31:0] result_count;
  logic        sticky_error;

  gat_core_counters u_counters (
    .clk            (clk),
    .rst_n          (counters_rst_n),
    .clear          (clear),
    .good_edges     (good_edges),
    .bad_edges      (bad_edges),
    .bad_beat       (bad_beat),
    .error          (deal_error),
    .batch_go       (batch_go),
    .result_sent    (result_sent),
    .edge_count     (edge_count),
    .bad_edge_count (bad_edge_count),
    .bad_beat_count (bad_beat_count),
    .batch_count    (batch_count),
    .result_count   (result_count),
    .sticky_error   (sticky_error)
  );

  // REGISTER BLOCK
  logic        write_toggle;
  logic        write_control;
  logic [31:0] write_data;
  logic        write_ack;
  logic [31:0] held_edges;
  logic [31:0] held_bad_edges;
  logic [31:0] held_bad_beats;
  logic [31:0] held_batches;
  logic [31:0] held_results;
  logic [2:0]  held_flags;
  logic        status_toggle;
  logic        status_ack;

  gat_regs_core u_regs_core (
    .clk            (clk),
    .rst_n          (regs_core_rst_n),
    .fabric_rst_n   (regs_rst_n),
    .write_toggle   (write_toggle),
    .write_control  (write_control),
    .write_data     (write_data),
    .write_ack      (write_ack),
    .cfg_valid      (cfg_valid),
    .cfg_addr       (cfg_addr),
    .cfg_data       (cfg_data),
    .clear          (clear),
    .edge_count     (edge_count),
    .bad_edge_count (bad_edge_count),
    .bad_beat_count (bad_beat_count),
    .batch_count    (batch_count),
    .result_count   (result_count),
    .sticky_error   (sticky_error),
    .batch_active   (batch_active),
    .tiles_clearing (!tiles_ready),
    .held_edges     (held_edges),
    .held_bad_edges (held_bad_edges),
    .held_bad_beats (held_bad_beats),
    .held_batches   (held_batches),
    .held_results   (held_results),
    .held_flags     (held_flags),
    .status_toggle  (status_toggle),
    .status_ack     (status_ack)
  );

  gat_regs #(
    .LANES (LANES)
  ) u_regs (
    .hclk           (hclk),
    .rst_n          (regs_rst_n),
    .rst_sync_n     (fabric_rst_sync_n),
    .core_rst_n     (regs_core_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .write_toggle   (write_toggle),
    .write_control  (write_control),
    .write_data     (write_data),
    .write_ack      (write_ack),
    .held_edges     (held_edges),
    .held_bad_edges (held_bad_edges),
    .held_bad_beats (held_bad_beats),
    .held_batches   (held_batches),
    .held_results   (held_results),
    .held_flags     (held_flags),
    .status_toggle  (status_toggle),
    .status_ack     (status_ack)
  );

  // TILES
  gat_tile u_tile_0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .src_valid        (src_valid[0]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[0]),
    .src_score_credit (src_score_credit[0]),
    .src_rec_credit   (src_rec_credit[0]),
    .src_level        (src_level[0]),
    .xbar_req_valid   (xbar_req_valid[0]),
    .xbar_req_dest    (xbar_req_dest[0]),
    .xbar_req_data    (xbar_req_data[0]),
    .xbar_grant       (xbar_grant[0]),
    .xbar_in_valid    (xbar_in_valid[0]),
    .xbar_in_data     (xbar_in_data[0]),
    .xbar_in_credit   (xbar_in_credit[0]),
    .res_valid        (res_valid[0]),
    .res_data         (res_data[0]),
    .res_credit       (res_credit[0]),
    .tile_idle        (tile_idle[0]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[0]),
    .scan_out         (tile_scan_out[0])
  );

  gat_tile u_tile_1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .src_valid        (src_valid[1]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[1]),
    .src_score_credit (src_score_credit[1]),
    .src_rec_credit   (src_rec_credit[1]),
    .src_level        (src_level[1]),
    .xbar_req_valid   (xbar_req_valid[1]),
    .xbar_req_dest    (xbar_req_dest[1]),
    .xbar_req_data    (xbar_req_data[1]),
    .xbar_grant       (xbar_grant[1]),
    .xbar_in_valid    (xbar_in_valid[1]),
    .xbar_in_data     (xbar_in_data[1]),
    .xbar_in_credit   (xbar_in_credit[1]),
    .res_valid        (res_valid[1]),
    .res_data         (res_data[1]),
    .res_credit       (res_credit[1]),
    .tile_idle        (tile_idle[1]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[1]),
    .scan_out         (tile_scan_out[1])
  );

  gat_tile u_tile_2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .src_valid        (src_valid[2]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[2]),
    .src_score_credit (src_score_credit[2]),
    .src_rec_credit   (src_rec_credit[2]),
    .src_level        (src_level[2]),
    .xbar_req_valid   (xbar_req_valid[2]),
    .xbar_req_dest    (xbar_req_dest[2]),
    .xbar_req_data    (xbar_req_data[2]),
    .xbar_grant       (xbar_grant[2]),
    .xbar_in_valid    (xbar_in_valid[2]),
    .xbar_in_data     (xbar_in_data[2]),
    .xbar_in_credit   (xbar_in_credit[2]),
    .res_valid        (res_valid[2]),
    .res_data         (res_data[2]),
    .res_credit       (res_credit[2]),
    .tile_idle        (tile_idle[2]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[2]),
    .scan_out         (tile_scan_out[2])
  );

  gat_tile u_tile_3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .src_valid        (src_valid[3]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[3]),
    .src_score_credit (src_score_credit[3]),
    .src_rec_credit   (src_rec_credit[3]),
    .src_level        (src_level[3]),
    .xbar_req_valid   (xbar_req_valid[3]),
    .xbar_req_dest    (xbar_req_dest[3]),
    .xbar_req_data    (xbar_req_data[3]),
    .xbar_grant       (xbar_grant[3]),
    .xbar_in_valid    (xbar_in_valid[3]),
    .xbar_in_data     (xbar_in_data[3]),
    .xbar_in_credit   (xbar_in_credit[3]),
    .res_valid        (res_valid[3]),
    .res_data         (res_data[3]),
    .res_credit       (res_credit[3]),
    .tile_idle        (tile_idle[3]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[3]),
    .scan_out         (tile_scan_out[3])
  );

  gat_tile u_tile_4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .src_valid        (src_valid[4]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[4]),
    .src_score_credit (src_score_credit[4]),
    .src_rec_credit   (src_rec_credit[4]),
    .src_level        (src_level[4]),
    .xbar_req_valid   (xbar_req_valid[4]),
    .xbar_req_dest    (xbar_req_dest[4]),
    .xbar_req_data    (xbar_req_data[4]),
    .xbar_grant       (xbar_grant[4]),
    .xbar_in_valid    (xbar_in_valid[4]),
    .xbar_in_data     (xbar_in_data[4]),
    .xbar_in_credit   (xbar_in_credit[4]),
    .res_valid        (res_valid[4]),
    .res_data         (res_data[4]),
    .res_credit       (res_credit[4]),
    .tile_idle        (tile_idle[4]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[4]),
    .scan_out         (tile_scan_out[4])
  );

  gat_tile u_tile_5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .src_valid        (src_valid[5]),
    .src_kind         (src_kind),
    .src_data         (src_data),
    .src_beat_credit  (src_beat_credit[5]),
    .src_score_credit (src_score_credit[5]),
    .src_rec_credit   (src_rec_credit[5]),
    .src_level        (src_level[5]),
    .xbar_req_valid   (xbar_req_valid[5]),
    .xbar_req_dest    (xbar_req_dest[5]),
    .xbar_req_data    (xbar_req_data[5]),
    .xbar_grant       (xbar_grant[5]),
    .xbar_in_valid    (xbar_in_valid[5]),
    .xbar_in_data     (xbar_in_data[5]),
    .xbar_in_credit   (xbar_in_credit[5]),
    .res_valid        (res_valid[5]),
    .res_data         (res_data[5]),
    .res_credit       (res_credit[5]),
    .tile_idle        (tile_idle[5]),
    .batch_go         (batch_go),
    .cfg_valid        (cfg_valid),
    .cfg_addr         (cfg_addr),
    .cfg_data         (cfg_data),
    .scan_en          (scan_en),
    .scan_in          (tile_scan_in[5]),
    .scan_out         (tile_scan_out[5])
  );

  // SCAN
  // Chains 0 to 3 enter at the west edge and run through the tiles east
  // along the upper row (tiles 0, 1, 2) and back west along the lower row
  // (tiles 5, 4, 3), with a lockup latch in front of each tile. The top's
  // own chains 4 to 6 are stitched after placement.
  localparam int SCAN_ORDER [TILES] = '{0, 1, 2, 5, 4, 3};

  for (genvar k = 0; k < TILES; k++) begin : g_scan
    gat_scan_lockup #(.WIDTH(4)) scan_lockup (
      .clk (clk),
      .d   (chain[k]),
      .q   (tile_scan_in[SCAN_ORDER[k]])
    );
    assign chain[k+1] = tile_scan_out[SCAN_ORDER[k]];
  end

  assign scan_out = {3'b000, chain[TILES]};

endmodule
