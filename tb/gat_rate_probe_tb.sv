// Top bench with the rate probe reading the dealer, the issue stages and the crossbar.
`timescale 1ns / 1ps

`define ISSUE(t) bench.dut.u_tile_``t``.u_src.u_issue
`define EDGES(t) bench.dut.u_tile_``t``.u_src.u_edges
`define ARBITER(o) bench.dut.u_xbar.g_output[o].u_arbiter

module gat_rate_probe_tb;

  import gat_pkg::*;

  gat_top_tb bench ();

  // TILE SIGNALS
  logic [TILES-1:0] replay_valid;
  logic [TILES-1:0] fresh_valid;
  logic [TILES-1:0] spare_valid;
  logic [TILES-1:0] hold;
  logic [TILES-1:0] marker_phase;
  logic [TILES-1:0] head_valid;
  logic [TILES-1:0] record_wait;
  logic [TILES-1:0] head_swap;
  logic [TILES-1:0] head_pop;
  logic [TILES-1:0][3:0] fifo_count;

  assign replay_valid[0] = `ISSUE(0).replay_valid;
  assign fresh_valid[0] = `ISSUE(0).fresh_valid;
  assign spare_valid[0] = `ISSUE(0).spare_valid;
  assign hold[0] = `ISSUE(0).hold;
  assign marker_phase[0] = `ISSUE(0).marker_phase;
  assign head_valid[0] = `ISSUE(0).head_valid;
  assign head_pop[0] = `ISSUE(0).head_pop;
  assign record_wait[0] = `ISSUE(0).head_start && !`ISSUE(0).next_valid;
  assign fifo_count[0] = `EDGES(0).fifo_count;

  assign replay_valid[1] = `ISSUE(1).replay_valid;
  assign fresh_valid[1] = `ISSUE(1).fresh_valid;
  assign spare_valid[1] = `ISSUE(1).spare_valid;
  assign hold[1] = `ISSUE(1).hold;
  assign marker_phase[1] = `ISSUE(1).marker_phase;
  assign head_valid[1] = `ISSUE(1).head_valid;
  assign head_pop[1] = `ISSUE(1).head_pop;
  assign record_wait[1] = `ISSUE(1).head_start && !`ISSUE(1).next_valid;
  assign fifo_count[1] = `EDGES(1).fifo_count;

  assign replay_valid[2] = `ISSUE(2).replay_valid;
  assign fresh_valid[2] = `ISSUE(2).fresh_valid;
  assign spare_valid[2] = `ISSUE(2).spare_valid;
  assign hold[2] = `ISSUE(2).hold;
  assign marker_phase[2] = `ISSUE(2).marker_phase;
  assign head_valid[2] = `ISSUE(2).head_valid;
  assign head_pop[2] = `ISSUE(2).head_pop;
  assign record_wait[2] = `ISSUE(2).head_start && !`ISSUE(2).next_valid;
  assign fifo_count[2] = `EDGES(2).fifo_count;

  assign replay_valid[3] = `ISSUE(3).replay_valid;
  assign fresh_valid[3] = `ISSUE(3).fresh_valid;
  assign spare_valid[3] = `ISSUE(3).spare_valid;
  assign hold[3] = `ISSUE(3).hold;
  assign marker_phase[3] = `ISSUE(3).marker_phase;
  assign head_valid[3] = `ISSUE(3).head_valid;
  assign head_pop[3] = `ISSUE(3).head_pop;
  assign record_wait[3] = `ISSUE(3).head_start && !`ISSUE(3).next_valid;
  assign fifo_count[3] = `EDGES(3).fifo_count;

  assign replay_valid[4] = `ISSUE(4).replay_valid;
  assign fresh_valid[4] = `ISSUE(4).fresh_valid;
  assign spare_valid[4] = `ISSUE(4).spare_valid;
  assign hold[4] = `ISSUE(4).hold;
  assign marker_phase[4] = `ISSUE(4).marker_phase;
  assign head_valid[4] = `ISSUE(4).head_valid;
  assign head_pop[4] = `ISSUE(4).head_pop;
  assign record_wait[4] = `ISSUE(4).head_start && !`ISSUE(4).next_valid;
  assign fifo_count[4] = `EDGES(4).fifo_count;

  assign replay_valid[5] = `ISSUE(5).replay_valid;
  assign fresh_valid[5] = `ISSUE(5).fresh_valid;
  assign spare_valid[5] = `ISSUE(5).spare_valid;
  assign hold[5] = `ISSUE(5).hold;
  assign marker_phase[5] = `ISSUE(5).marker_phase;
  assign head_valid[5] = `ISSUE(5).head_valid;
  assign head_pop[5] = `ISSUE(5).head_pop;
  assign record_wait[5] = `ISSUE(5).head_start && !`ISSUE(5).next_valid;
  assign fifo_count[5] = `EDGES(5).fifo_count;

  // Release 1.0 forms edges in queue order and has no swap.
`ifdef RELEASE10
  assign head_swap = '0;
`else
  assign head_swap[0] = `ISSUE(0).head_swap;
  assign head_swap[1] = `ISSUE(1).head_swap;
  assign head_swap[2] = `ISSUE(2).head_swap;
  assign head_swap[3] = `ISSUE(3).head_swap;
  assign head_swap[4] = `ISSUE(4).head_swap;
  assign head_swap[5] = `ISSUE(5).head_swap;
`endif

  // CROSSBAR SIGNALS
  logic [TILES-1:0]      available;
  logic [TILES-1:0][3:0] credits;

  assign available[0] = `ARBITER(0).available;
  assign credits[0] = `ARBITER(0).credits;
  assign available[1] = `ARBITER(1).available;
  assign credits[1] = `ARBITER(1).credits;
  assign available[2] = `ARBITER(2).available;
  assign credits[2] = `ARBITER(2).credits;
  assign available[3] = `ARBITER(3).available;
  assign credits[3] = `ARBITER(3).credits;
  assign available[4] = `ARBITER(4).available;
  assign credits[4] = `ARBITER(4).credits;
  assign available[5] = `ARBITER(5).available;
  assign credits[5] = `ARBITER(5).credits;

  // PROBE
  gat_rate_probe u_probe (
    .clk            (bench.clk),
    .rst_n          (bench.rst_n),
    .in_valid       (bench.in_valid),
    .in_ready       (bench.in_ready),
    .in_kind        (bench.in_data[255:254]),
    .beat_valid     (bench.dut.u_dealer.beat_valid),
    .beat_take      (bench.dut.u_dealer.beat_take),
    .beat_kind      (bench.dut.u_dealer.kind),
    .deal           (bench.dut.u_dealer.deal),
    .deal_kind      (bench.dut.u_dealer.deal_kind),
    .deal_second    (bench.dut.u_dealer.second),
    .deal_copy      (bench.dut.u_dealer.copy),
    .deal_stay      (bench.dut.u_dealer.u_choice.stay_pick != '0),
    .deal_parity    (bench.dut.u_dealer.parity),
    .beat_credits   (bench.dut.u_dealer.beat_credits),
    .record_credits (bench.dut.u_dealer.record_credits),
    .estimate       (bench.dut.u_dealer.estimate),
    .score_hold     (bench.dut.score_hold),
    .batch_go       (bench.dut.batch_go),
    .src_valid      (bench.dut.src_valid),
    .src_kind       (bench.dut.src_kind),
    .src_data       (bench.dut.src_data),
    .src_level      (bench.dut.src_level),
    .req_valid      (bench.dut.xbar_req_valid),
    .req_dest       (bench.dut.xbar_req_dest),
    .req_data       (bench.dut.xbar_req_data),
    .replay_valid   (replay_valid),
    .fresh_valid    (fresh_valid),
    .spare_valid    (spare_valid),
    .hold           (hold),
    .marker_phase   (marker_phase),
    .head_valid     (head_valid),
    .record_wait    (record_wait),
    .head_swap      (head_swap),
    .head_pop       (head_pop),
    .fifo_count     (fifo_count),
    .grant_next     (bench.dut.u_xbar.grant_next),
    .lost           (bench.dut.u_xbar.lost),
    .available      (available),
    .credits        (credits),
    .xbar_in_valid  (bench.dut.xbar_in_valid),
    .xbar_in_credit (bench.dut.xbar_in_credit),
    .out_valid      (bench.out_valid),
    .out_ready      (bench.out_ready),
    .out_last       (bench.out_last),
    .tile_idle      (bench.dut.tile_idle)
  );

endmodule
