// Issue stage: crossbar requests with go-back replay, record look-ahead and end markers.
module gat_issue
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            head_valid,
  input  logic [15:0]                     head_slot,
  input  logic                            second_valid,
  input  logic [15:0]                     second_slot,
  output logic                            head_pop,
  output logic                            head_swap,

  output logic                            rec_take,
  input  logic                            rec_read,
  input  logic [16*LANES+15:0]            rec_data,

  input  logic                            batch_go,
  input  logic                            grant,           // for the request of the last cycle

  output logic                            req_valid,
  output logic [2:0]                      req_dest,
  output logic [payload_width(LANES)-1:0] req_data,

  output logic                            edge_granted,
  output logic                            end_taken,
  output logic                            idle
);

  localparam int PW       = payload_width(LANES);
  localparam int RECORD_W = 16 * LANES + 16;
  localparam int END_BIT  = pl_end_bit(LANES);

  // BATCH STATE
  logic       hold;                              // waiting for batch_go
  logic       marker_phase;
  logic [2:0] marker_index;
  logic       parity;

  // RECORD LOOK-AHEAD
  logic                next_valid;
  logic [RECORD_W-1:0] current_rec;

  // NEW REQUESTS
  // Formed requests wait in two entries, so that the edge queue is popped by
  // a decision taken from flops alone. The grant only decides whether the
  // first entry moves on. The second entry keeps no record, because nothing
  // is formed while it is full, so current_rec is still the record it needs.
  logic                   fresh_valid;
  logic [2:0]             fresh_dest;
  logic [PW-1:0]          fresh_data;
  logic                   spare_valid;
  logic [2:0]             spare_dest;
  logic [PW-RECORD_W-1:0] spare_fields;          // parity, marker, relation, row

  // WINDOW
  logic          last_valid;                     // presented in the last cycle
  logic [2:0]    last_dest;
  logic [PW-1:0] last_data;
  logic          replay_valid;
  logic [2:0]    replay_dest;
  logic [PW-1:0] replay_data;

  // FILL
  logic [1:0] head_tag;
  logic       head_end;
  logic       head_start;
  logic       room;
  logic       take_marker;
  logic       start_end;
  logic       take_edge;
  logic       consume;
  logic       marker;
  logic       fill;
  logic [2:0] formed_last;                       // destination of the last request formed
  logic [2:0] formed_before;                     // and of the one before it

  assign head_tag   = head_slot[15:14];
  assign head_end   = head_tag == TAG_END;
  assign head_start = head_tag == TAG_START;

  assign room        = !spare_valid;
  assign take_marker = room && marker_phase;
  assign start_end   = room && !marker_phase && !hold && head_valid && head_end;
  assign take_edge   = room && !marker_phase && !hold && head_valid && !head_end
                       && (!head_start || next_valid);
  assign consume     = take_edge && head_start;
  assign marker      = take_marker || start_end;
  assign fill        = marker || take_edge;

  assign head_pop  = take_edge || start_end;
  assign end_taken = start_end;
  assign rec_take  = !next_valid || consume;

  // EDGE CHOICE
  // A request that follows one to the same tile is refused whenever that
  // one loses, and the pair then costs an empty cycle as well. A lost
  // request comes back two cycles later, right ahead of the request formed
  // two after it. So when the head edge goes to the tile of either of the
  // last two requests formed and the next edge of the same record goes to
  // neither, the next edge is formed first. Order per destination tile is
  // kept. A swapped pop takes the head's record start with it, so the
  // record is still consumed by the first edge formed.
  logic        second_edge;
  logic [15:0] picked_slot;

  assign second_edge = second_valid && second_slot[15:14] == TAG_EDGE;
  assign head_swap   = take_edge && second_edge
                       && (head_slot[9:7] == formed_last || head_slot[9:7] == formed_before)
                       && second_slot[9:7] != formed_last && second_slot[9:7] != formed_before;
  assign picked_slot = head_swap ? second_slot : head_slot;

  logic [RECORD_W-1:0] rec_selected;
  logic [2:0]          formed_dest;
  logic [PW-1:0]       formed_data;

  assign rec_selected = head_start ? rec_data : current_rec;
  assign formed_dest  = marker_phase ? marker_index
                      : head_end     ? 3'd0
                      :                picked_slot[9:7];
  assign formed_data  = {parity, marker, picked_slot[13:10], picked_slot[6:0], rec_selected};

  // ISSUE DECISION
  // A request that follows a request to the same tile is refused whenever
  // that one is, so both are replayed after a cycle without a request. A
  // replay in the very next cycle would be refused by the same rule again,
  // and the pair would never reach the arbiter.
  logic refused;
  logic same_dest;                               // the current request follows one to its tile
  logic repeat_ok;                               // the last request comes back if refused
  logic repeat_last;
  logic take_fresh;
  logic issue_load;

  assign refused     = last_valid && !grant;
  assign same_dest   = last_valid && req_valid && req_dest == last_dest;
  assign repeat_ok   = !replay_valid && last_valid && !same_dest;
  assign repeat_last = repeat_ok && !grant;
  assign take_fresh  = fresh_valid && !replay_valid && !refused;
  assign issue_load  = replay_valid || last_valid || fresh_valid;

  // Both choices are formed from flops, and the grant picks one of them.
  logic [2:0]    held_dest;
  logic [2:0]    refused_dest;
  logic [PW-1:0] held_data;
  logic [PW-1:0] refused_data;

  assign held_dest    = replay_valid ? replay_dest : fresh_dest;
  assign refused_dest = repeat_ok ? last_dest : held_dest;
  assign held_data    = replay_valid ? replay_data : fresh_data;
  assign refused_data = repeat_ok ? last_data : held_data;

  logic replay_load;

  assign replay_load = last_valid && (replay_valid || (same_dest && !grant));

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid    <= 1'b0;
      req_dest     <= '0;
      last_valid   <= 1'b0;
      last_dest    <= '0;
      replay_valid <= 1'b0;
      replay_dest  <= '0;
      fresh_valid  <= 1'b0;
      fresh_dest   <= '0;
      spare_valid  <= 1'b0;
      spare_dest   <= '0;
      edge_granted <= 1'b0;
      formed_last   <= '0;
      formed_before <= '0;
      next_valid   <= 1'b0;
      hold         <= 1'b1;
      marker_phase <= 1'b0;
      marker_index <= '0;
      parity       <= 1'b0;
    end else begin
      req_valid <= replay_valid || repeat_last || take_fresh;
      req_dest  <= grant ? held_dest : refused_dest;

      last_valid <= req_valid;
      last_dest  <= req_dest;

      if (replay_valid)
        replay_valid <= last_valid;
      else
        replay_valid <= refused && same_dest;
      if (replay_load)
        replay_dest <= last_dest;

      if (!fresh_valid)
        fresh_valid <= fill;
      else if (take_fresh)
        fresh_valid <= spare_valid || fill;
      if (!fresh_valid || take_fresh)
        fresh_dest <= spare_valid ? spare_dest : formed_dest;
      spare_valid <= fresh_valid && !take_fresh && (spare_valid || fill);
      if (fresh_valid && fill)
        spare_dest <= formed_dest;
      if (fill) begin
        formed_last   <= formed_dest;
        formed_before <= formed_last;
      end

      edge_granted <= last_valid && grant && !last_data[END_BIT];

      next_valid <= (next_valid && !consume) || rec_read;

      if (start_end) begin
        marker_phase <= 1'b1;
        marker_index <= 3'd1;
      end else if (take_marker) begin
        marker_index <= marker_index + 3'd1;
        if (marker_index == 3'(TILES - 1)) begin
          marker_phase <= 1'b0;
          hold         <= 1'b1;
          parity       <= !parity;
        end
      end
      if (batch_go)
        hold <= 1'b0;
    end
  end

  // PAYLOAD REGISTERS
  logic fresh_load;
  logic req_clk;
  logic last_clk;
  logic rec_clk;

  assign fresh_load = fresh_valid ? take_fresh : fill;

  gat_clock_gate u_req_gate (
    .clk         (clk),
    .enable      (issue_load),
    .test_enable (scan_en),
    .gclk        (req_clk)
  );

  gat_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gclk        (last_clk)
  );

  gat_clock_gate u_rec_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gclk        (rec_clk)
  );

  always_ff @(posedge req_clk)
    req_data <= grant ? held_data : refused_data;

  always_ff @(posedge last_clk)
    last_data <= req_data;

  // The replay and fresh registers load on enables that follow the grant
  // in the same cycle. A clock gate would see them at its own clock pin,
  // about half the tree's insertion delay ahead of the registers, so these
  // two take the enable as a multiplexer at the flop instead.
  always_ff @(posedge clk)
    if (replay_load)
      replay_data <= last_data;

  always_ff @(posedge clk)
    if (fresh_load)
      fresh_data <= spare_valid ? {spare_fields, current_rec} : formed_data;

  always_ff @(posedge clk)
    if (fresh_valid && fill)
      spare_fields <= formed_data[PW-1:RECORD_W];

  always_ff @(posedge rec_clk)
    current_rec <= rec_data;

  assign idle = hold && !marker_phase && !fresh_valid && !req_valid && !last_valid
                && !replay_valid;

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

  // A request refused in cycle x comes back unchanged in x+2. It comes back
  // in x+3 when the request of x+1 went to the same tile, or when the request
  // of x followed a refused one to the same tile, and then the pair keeps its
  // order with nothing for that tile in between.
  replay_unchanged: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (!($past(req_valid, 2) && !$past(grant, 1)
       && !($past(req_valid, 1) && $past(req_dest, 1) == $past(req_dest, 2))
       && !($past(req_valid, 3) && !$past(grant, 2) && $past(req_dest, 3) == $past(req_dest, 2)))
     || (req_valid && req_dest == $past(req_dest, 2) && req_data == $past(req_data, 2)))
    && (!($past(req_valid, 3) && !$past(grant, 2)
          && (($past(req_valid, 2) && $past(req_dest, 2) == $past(req_dest, 3))
              || ($past(req_valid, 4) && !$past(grant, 3) && $past(req_dest, 4) == $past(req_dest, 3))))
        || (req_valid && req_dest == $past(req_dest, 3) && req_data == $past(req_data, 3))));
  refused_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !($past(req_valid, 4) && !$past(grant, 3) && $past(req_valid, 3)
      && $past(req_dest, 3) == $past(req_dest, 4))
    || (!($past(req_valid, 2) && $past(req_dest, 2) == $past(req_dest, 4))
        && $past(req_valid, 1) && $past(req_data, 1) == $past(req_data, 4)
        && req_valid && req_data == $past(req_data, 3)));
  grant_for_request: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !grant || last_valid);
  same_dest_refused: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(replay_valid && last_valid && grant));
  go_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !batch_go || idle);
  dest_in_range: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !req_valid || req_dest < 3'(TILES));

endmodule
