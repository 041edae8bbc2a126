// Per-cycle trace of the dealer, the issue stages and the crossbar, written as CSV for rate studies.
`timescale 1ns / 1ps

module gat_rate_probe
  import gat_pkg::*;
#(
  parameter int LANES = SIZE_LANES
) (
  input logic                                   clk,
  input logic                                   rst_n,

  // ingress and dealer
  input logic                                   in_valid,
  input logic                                   in_ready,
  input logic [1:0]                             in_kind,
  input logic                                   beat_valid,
  input logic                                   beat_take,
  input logic [1:0]                             beat_kind,
  input logic [TILES-1:0]                       deal,
  input logic [1:0]                             deal_kind,
  input logic                                   deal_second,
  input logic                                   deal_copy,
  input logic                                   deal_stay,       // rule 1 picked the tile
  input logic                                   deal_parity,
  input logic [TILES-1:0][2:0]                  beat_credits,
  input logic [TILES-1:0][6:0]                  record_credits,
  input logic [TILES-1:0][10:0]                 estimate,
  input logic                                   score_hold,
  input logic                                   batch_go,

  // dealer bus
  input logic [TILES-1:0]                       src_valid,
  input logic [1:0]                             src_kind,
  input logic [242:0]                           src_data,
  input logic [TILES-1:0][9:0]                  src_level,

  // issue stages, [tile]
  input logic [TILES-1:0]                       req_valid,
  input logic [TILES-1:0][2:0]                  req_dest,
  input logic [TILES-1:0][payload_width(LANES)-1:0] req_data,
  input logic [TILES-1:0]                       replay_valid,
  input logic [TILES-1:0]                       fresh_valid,
  input logic [TILES-1:0]                       spare_valid,
  input logic [TILES-1:0]                       hold,
  input logic [TILES-1:0]                       marker_phase,
  input logic [TILES-1:0]                       head_valid,
  input logic [TILES-1:0]                       record_wait,
  input logic [TILES-1:0]                       head_swap,
  input logic [TILES-1:0]                       head_pop,
  input logic [TILES-1:0][3:0]                  fifo_count,

  // crossbar, [output]
  input logic [TILES-1:0][TILES-1:0]            grant_next,      // [output][input]
  input logic [TILES-1:0][TILES-1:0]            lost,
  input logic [TILES-1:0]                       available,
  input logic [TILES-1:0][3:0]                  credits,
  input logic [TILES-1:0]                       xbar_in_valid,
  input logic [TILES-1:0]                       xbar_in_credit,

  // egress
  input logic                                   out_valid,
  input logic                                   out_ready,
  input logic                                   out_last,
  input logic [TILES-1:0]                       tile_idle
);

  localparam int END_BIT    = pl_end_bit(LANES);
  localparam int PARITY_BIT = pl_parity_bit(LANES);

  // OUTCOME AND STATE CODES
  localparam int NONE      = 0;
  localparam int GRANTED   = 1;
  localparam int LOST      = 2;                  // to another input
  localparam int NO_CREDIT = 3;
  localparam int BLOCKED   = 4;                  // refused behind a lost request

  int  file;
  bit  tracing;
  longint cycle;

  // Edges dealt and not yet granted, by batch parity, source tile and destination tile.
  int pending [2][TILES][TILES];

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path))
      $fatal(1, "gat_rate_probe: no +trace=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "gat_rate_probe: cannot write %s", path);
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < TILES; t++)
        for (int o = 0; o < TILES; o++)
          pending[p][t][o] = 0;
    cycle = 0;
    tracing = 1'b0;
    write_header();
  end

  final
    if (file != 0)
      $fclose(file);

  // HEADER
  function automatic void write_header();
    string line;
    line = "cycle,in_valid,in_ready,in_kind,beat_valid,beat_take,beat_kind,deal,deal_kind,second,copy,stay,parity,score_hold,batch_go,out_valid,out_ready,out_last,tile_idle";
    for (int t = 0; t < TILES; t++)
      line = {line, $sformatf(",level%0d,estimate%0d,beat_credits%0d,record_credits%0d,dealt%0d", t, t, t, t, t)};
    for (int t = 0; t < TILES; t++)
      line = {line, $sformatf(",req%0d,dest%0d,marker%0d,req_parity%0d,outcome%0d,state%0d,fifo%0d", t, t, t, t, t, t, t)};
    for (int o = 0; o < TILES; o++)
      line = {line, $sformatf(",credits%0d,available%0d,delivered%0d,returned%0d", o, o, o, o)};
    for (int p = 0; p < 2; p++)
      for (int t = 0; t < TILES; t++)
        for (int o = 0; o < TILES; o++)
          line = {line, $sformatf(",pending%0d_%0d_%0d", p, t, o)};
    $fdisplay(file, "%s", line);
  endfunction

  // DEALER BUS DECODE
  function automatic void count_dealt(input int tile, output int dealt);
    int slots;
    int base;
    int limit;
    dealt = 0;
    if (src_kind == KIND_RECORD) begin
      base  = 144;
      limit = 6;
      slots = int'(src_data[242:240]);
    end else if (src_kind == KIND_EDGES) begin
      base  = 0;
      limit = 14;
      slots = int'(src_data[227:224]);
    end else begin
      return;
    end
    for (int j = 0; j < limit; j++) begin
      logic [15:0] slot;
      slot = src_data[base + 16*j +: 16];
      if (j < slots && slot[15:14] != TAG_EMPTY) begin
        pending[deal_parity][tile][slot[9:7]]++;
        dealt++;
      end
    end
  endfunction

  // SAMPLE
  always @(posedge clk) begin
    string line;
    int    dealt [TILES];
    int    outcome [TILES];
    int    state [TILES];

    cycle++;
    if (rst_n === 1'b1)
      tracing = 1'b1;
    if (tracing) begin
      for (int t = 0; t < TILES; t++) begin
        dealt[t] = 0;
        if (src_valid[t])
          count_dealt(t, dealt[t]);
      end

      for (int t = 0; t < TILES; t++) begin
        int o;
        o = int'(req_dest[t]);
        outcome[t] = NONE;
        if (req_valid[t]) begin
          if (lost[o][t])
            outcome[t] = BLOCKED;
          else if (grant_next[o][t])
            outcome[t] = GRANTED;
          else if (!available[o])
            outcome[t] = NO_CREDIT;
          else
            outcome[t] = LOST;
          if (grant_next[o][t] && !req_data[t][END_BIT])
            pending[req_data[t][PARITY_BIT]][t][o]--;
        end
        state[t] = int'(replay_valid[t]) | int'(fresh_valid[t]) << 1 | int'(spare_valid[t]) << 2
                   | int'(hold[t]) << 3 | int'(marker_phase[t]) << 4 | int'(head_valid[t]) << 5
                   | int'(record_wait[t]) << 6 | int'(head_swap[t]) << 7 | int'(head_pop[t]) << 8;
      end

      line = $sformatf("%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d,%0d",
                       cycle, in_valid, in_ready, in_kind, beat_valid, beat_take, beat_kind, deal,
                       deal_kind, deal_second, deal_copy, deal_stay, deal_parity, score_hold, batch_go,
                       out_valid, out_ready, out_last, tile_idle);
      for (int t = 0; t < TILES; t++)
        line = {line, $sformatf(",%0d,%0d,%0d,%0d,%0d", src_level[t], estimate[t], beat_credits[t],
                                record_credits[t], dealt[t])};
      for (int t = 0; t < TILES; t++)
        line = {line, $sformatf(",%0d,%0d,%0d,%0d,%0d,%0d,%0d", req_valid[t], req_dest[t],
                                req_data[t][END_BIT], req_data[t][PARITY_BIT], outcome[t], state[t],
                                fifo_count[t])};
      for (int o = 0; o < TILES; o++)
        line = {line, $sformatf(",%0d,%0d,%0d,%0d", credits[o], available[o], xbar_in_valid[o],
                                xbar_in_credit[o])};
      for (int p = 0; p < 2; p++)
        for (int t = 0; t < TILES; t++)
          for (int o = 0; o < TILES; o++)
            line = {line, $sformatf(",%0d", pending[p][t][o])};
      $fdisplay(file, "%s", line);
    end
  end

endmodule
