// Checks of the tile's edge choice, bound into every tile by the benches that make builds.

// TILE PORTS
// Models the edge queue from the dealer beats, takes the formed order from
// the crossbar requests that are not replays, and checks each formed edge
// against the rule of the specification's Edge choice. The requests granted
// to each destination tile must be its dealt edges in their order, each once,
// and its end marker follows the last of them. Only ports are read, so the
// check also runs where the tile is flattened.
module gat_edge_choice_check #(
  parameter int LANES   = gat_pkg::SIZE_LANES,
  parameter int PRESENT = 24,                    // cycles after which a dealt edge is in the issue FIFO
  parameter int DEPTH   = 1024                   // edges dealt to one tile and not yet granted
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   src_valid,
  input logic [1:0]             src_kind,
  input logic [242:0]           src_data,
  input logic                   batch_go,
  input logic                   req_valid,
  input logic [2:0]             req_dest,
  input logic [16*LANES+28:0]   req_data,
  input logic                   grant
);

  import gat_pkg::*;

  localparam int PW       = 16 * LANES + 29;
  localparam int RECORD_W = 16 * LANES + 16;
  localparam int END_BIT  = 16 * LANES + 27;

  typedef struct packed {
    logic [1:0]          tag;
    logic [13:0]         fields;                 // relation, tile, row
    logic [RECORD_W-1:0] record;
    logic [31:0]         dealt;                  // cycle of the beat at the tile's port
    logic [31:0]         batch;
  } entry_t;

  // REQUEST OUTCOMES
  localparam int GRANTED = 1;
  localparam int LOST    = 2;
  localparam int PAIRED  = 3;                    // refused behind a lost request to its tile

  // QUEUE MODEL
  entry_t              queue [$];
  // Dealt edges by destination tile, in dealt order. Rings, because the
  // simulator mixed up the elements of an array of queues.
  entry_t              dealt_to [TILES][DEPTH];
  int                  dealt_head [TILES];
  int                  dealt_count [TILES];
  logic [RECORD_W-1:0] record;
  bit                  start_pending;
  int                  batch_dealt;              // end entries dealt
  int                  marker_batch [TILES];     // end markers granted to each tile

  // FORMED ORDER
  logic [2:0] formed_last;
  logic [2:0] formed_before;
  int         markers_left;
  int         next_marker;
  // The two histories below are shifted one element at a time. The
  // simulator assigned a pattern such as '{new, history[0]} in place, so the
  // second element took the new value as well.
  int         fresh_times [2];                   // cycles of the last two new requests
  bit         swap_history [2];                  // the last two requests formed were swapped edges
  bit         report_due;

  // REQUEST WINDOW
  int                   cycle;
  bit                   active;                  // reset has been seen and has ended
  bit                   prev_valid [2];          // requests of the last two cycles
  logic [2:0]           prev_dest [2];
  logic [PW-1:0]        prev_data [2];
  int                   prev_outcome [2];
  bit                   prev_swapped [2];
  bit                   due_used [8];            // replays owed and the pause of a refused pair
  int                   due_cycle [8];
  bit                   due_present [8];
  logic [2:0]           due_dest [8];
  logic [PW-1:0]        due_data [8];
  bit                   due_behind_swap [8];     // a replay of a lost request with a swapped edge behind it

  string where;                                  // instance, for messages

  initial
    where = $sformatf("%m");

  // COUNTS
  int formed_edges;
  int swaps;
  int certain_chances;                           // swap conditions with the second entry surely queued
  int start_behind;                              // a swap but for the record start tag of the second
  int lost_before_swap;                          // lost request, a swapped edge behind it, its replay
  int end_after_swap;                            // end entry formed within two of a swapped edge
  int early_batches;                             // batch_go with edges of the new batch queued
  int resets_in_batch;

  function automatic logic [2:0] tile_of(logic [13:0] fields);
    return fields[9:7];
  endfunction

  function automatic bit recent(logic [2:0] dest);
    return dest == formed_last || dest == formed_before;
  endfunction

  function automatic logic [PW-1:0] expected(entry_t item);
    return {1'b0, 1'b0, item.fields[13:10], item.fields[6:0], item.record};
  endfunction

  // Parity is the batch's, so it is left out.
  function automatic bit same_edge(logic [PW-1:0] data, entry_t item);
    return data[PW-2:0] == expected(item)[PW-2:0];
  endfunction

  function automatic void fail(string text);
    $error("%s cycle %0d: %s", where, cycle, text);
  endfunction

  function automatic void note_formed(logic [2:0] dest);
    formed_before = formed_last;
    formed_last   = dest;
  endfunction

  task automatic clear();
    queue.delete();
    for (int d = 0; d < TILES; d++) begin
      dealt_head[d]  = 0;
      dealt_count[d] = 0;
      marker_batch[d] = 0;
    end
    start_pending = 1'b0;
    batch_dealt   = 0;
    formed_last   = '0;
    formed_before = '0;
    markers_left  = 0;
    next_marker   = 0;
    fresh_times   = '{-1000, -1000};
    swap_history  = '{1'b0, 1'b0};
    report_due    = 1'b0;
    for (int i = 0; i < 2; i++) begin
      prev_valid[i]   = 1'b0;
      prev_outcome[i] = 0;
      prev_swapped[i] = 1'b0;
    end
    for (int i = 0; i < 8; i++)
      due_used[i] = 1'b0;
  endtask

  // DEALER BEATS
  task automatic append(logic [1:0] tag, logic [13:0] fields);
    entry_t item;
    item.tag    = tag;
    item.fields = fields;
    item.record = record;
    item.dealt  = cycle;
    item.batch  = batch_dealt;
    queue.push_back(item);
    if (tag != TAG_END) begin
      int d;
      d = int'(tile_of(fields));
      if (dealt_count[d] == DEPTH)
        fail($sformatf("more than %0d edges to tile %0d outstanding", DEPTH, d));
      else begin
        dealt_to[d][(dealt_head[d] + dealt_count[d]) % DEPTH] = item;
        dealt_count[d]++;
      end
    end
  endtask

  task automatic take_beat();
    case (src_kind)
      KIND_RECORD: begin
        record = {src_data[143:128], src_data[RECORD_W-17:0]};
        start_pending = 1'b1;
        for (int j = 0; j < 6; j++)
          if (3'(j) < src_data[242:240] && src_data[144 + 16*j + 14 +: 2] != TAG_EMPTY) begin
            append(start_pending ? TAG_START : TAG_EDGE, src_data[144 + 16*j +: 14]);
            start_pending = 1'b0;
          end
      end
      KIND_EDGES:
        for (int j = 0; j < 14; j++)
          if (4'(j) < src_data[227:224] && src_data[16*j + 14 +: 2] != TAG_EMPTY) begin
            append(start_pending ? TAG_START : TAG_EDGE, src_data[16*j +: 14]);
            start_pending = 1'b0;
          end
      KIND_END: begin
        append(TAG_END, '0);
        batch_dealt++;
      end
      default: ;
    endcase
  endtask

  // FORMED REQUESTS
  // A new request is the next one formed. The rule is checked in full when
  // the second entry was dealt long before the request could have been
  // formed, which is no earlier than the new request two before it was
  // presented. Otherwise the second entry may not have reached the issue
  // FIFO yet, and the head is accepted as well.
  task automatic take_formed(logic [2:0] dest, logic [PW-1:0] data, output bit swapped);
    entry_t head;
    entry_t second;
    bit     has_second;
    bit     rule;
    bit     certain;
    swapped = 1'b0;

    if (markers_left > 0) begin
      if (!data[END_BIT] || int'(dest) != next_marker)
        fail($sformatf("request to tile %0d where the end marker to tile %0d is due", dest, next_marker));
      note_formed(dest);
      next_marker++;
      markers_left--;
      return;
    end

    if (queue.size() == 0) begin
      fail($sformatf("request to tile %0d with nothing queued", dest));
      return;
    end
    head = queue[0];

    if (data[END_BIT] || head.tag == TAG_END) begin
      if (!(data[END_BIT] && head.tag == TAG_END && dest == 3'd0))
        fail($sformatf("request to tile %0d (end bit %0d) where the queue head is %s", dest,
                       data[END_BIT], head.tag == TAG_END ? "the end entry" : "an edge"));
      if (head.tag == TAG_END) begin
        void'(queue.pop_front());
        if (swap_history[0] || swap_history[1])
          end_after_swap++;
      end
      note_formed(3'd0);
      markers_left = TILES - 1;
      next_marker  = 1;
      swap_history = '{1'b0, 1'b0};
      return;
    end

    has_second = queue.size() > 1;
    if (has_second)
      second = queue[1];
    rule = has_second && second.tag == TAG_EDGE && recent(tile_of(head.fields))
           && !recent(tile_of(second.fields));
    certain = has_second && fresh_times[1] - 1 - int'(second.dealt) >= PRESENT;
    if (has_second && second.tag == TAG_START && certain && recent(tile_of(head.fields))
        && !recent(tile_of(second.fields)))
      start_behind++;
    if (rule && certain)
      certain_chances++;

    if (dest == tile_of(head.fields) && same_edge(data, head)) begin
      if (rule && certain)
        fail($sformatf("head edge to tile %0d formed, where the rule forms the second edge to tile %0d (last two formed: %0d, %0d)",
                       tile_of(head.fields), tile_of(second.fields), formed_last, formed_before));
      void'(queue.pop_front());
    end else if (has_second && dest == tile_of(second.fields) && same_edge(data, second)) begin
      if (!rule)
        fail($sformatf("second edge to tile %0d formed ahead of the head edge to tile %0d against the rule (second tag %0d, last two formed: %0d, %0d)",
                       tile_of(second.fields), tile_of(head.fields), second.tag, formed_last, formed_before));
      queue.delete(1);
      if (queue[0].tag == TAG_START)
        queue[0].tag = TAG_EDGE;
      swapped = 1'b1;
      swaps++;
    end else begin
      fail($sformatf("request to tile %0d, payload %h, is neither the head edge (tile %0d) nor the second",
                     dest, data, tile_of(head.fields)));
      return;
    end
    formed_edges++;
    swap_history[1] = swap_history[0];
    swap_history[0] = swapped;
    note_formed(dest);
  endtask

  // GRANTS
  task automatic take_grant(logic [2:0] dest, logic [PW-1:0] data);
    entry_t want;
    if (data[END_BIT]) begin
      if (dealt_count[dest] != 0 && int'(dealt_to[dest][dealt_head[dest]].batch) <= marker_batch[dest])
        fail($sformatf("end marker to tile %0d granted ahead of %0d of its edges", dest,
                       dealt_count[dest]));
      marker_batch[dest]++;
      report_due = dest == 3'(TILES - 1);
      return;
    end
    if (dealt_count[dest] == 0) begin
      fail($sformatf("edge to tile %0d granted that was not dealt, payload %h", dest, data));
      return;
    end
    want = dealt_to[dest][dealt_head[dest]];
    dealt_head[dest] = (dealt_head[dest] + 1) % DEPTH;
    dealt_count[dest]--;
    if (!same_edge(data, want))
      fail($sformatf("edge to tile %0d granted out of its dealt order: payload %h, next dealt %h",
                     dest, data, expected(want)));
  endtask

  task automatic owe(int at, bit present, logic [2:0] dest, logic [PW-1:0] data, bit behind_swap);
    for (int i = 0; i < 8; i++)
      if (!due_used[i]) begin
        due_used[i]        = 1'b1;
        due_cycle[i]       = at;
        due_present[i]     = present;
        due_dest[i]        = dest;
        due_data[i]        = data;
        due_behind_swap[i] = behind_swap;
        return;
      end
    fail("more than eight replays owed");
  endtask

  // EACH CYCLE
  // The grant of this cycle answers the request of the last one. A request
  // refused behind a lost one to the same tile is refused by the crossbar's
  // rule and is not itself lost.
  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      if (active && (queue.size() != 0 || markers_left != 0))
        resets_in_batch++;
      active = rst_n === 1'b0;
      clear();
    end else if (active) begin
      bit outcome_known;
      bit swapped;
      bit replay;

      // outcome of the last request
      if (prev_valid[0]) begin
        if (grant === 1'b1) begin
          prev_outcome[0] = GRANTED;
          take_grant(prev_dest[0], prev_data[0]);
        end else if (prev_valid[1] && prev_dest[1] == prev_dest[0] && prev_outcome[1] == LOST)
          prev_outcome[0] = PAIRED;
        else
          prev_outcome[0] = LOST;
      end else if (grant === 1'b1)
        fail("grant with no request in the last cycle");

      // replays owed by the request before it
      if (prev_valid[1] && prev_outcome[1] == LOST) begin
        if (prev_valid[0] && prev_outcome[0] == PAIRED) begin
          owe(cycle, 1'b0, '0, '0, 1'b0);
          owe(cycle + 1, 1'b1, prev_dest[1], prev_data[1], 1'b0);
          owe(cycle + 2, 1'b1, prev_dest[0], prev_data[0], 1'b0);
        end else
          owe(cycle, 1'b1, prev_dest[1], prev_data[1], prev_valid[0] && prev_swapped[0]);
      end

      // this cycle's request: a replay, a pause or a new request
      replay  = 1'b0;
      swapped = 1'b0;
      for (int i = 0; i < 8; i++)
        if (due_used[i] && due_cycle[i] == cycle) begin
          due_used[i] = 1'b0;
          replay = 1'b1;
          if (!due_present[i] && req_valid !== 1'b0)
            fail("request in the pause after a refused pair");
          if (due_present[i]) begin
            if (req_valid !== 1'b1 || req_dest !== due_dest[i] || req_data !== due_data[i])
              fail($sformatf("refused request to tile %0d not presented again unchanged", due_dest[i]));
            else if (due_behind_swap[i])
              lost_before_swap++;
          end
        end
      if (!replay && req_valid === 1'b1) begin
        take_formed(req_dest, req_data, swapped);
        fresh_times[1] = fresh_times[0];
        fresh_times[0] = cycle;
      end

      prev_valid[1]   = prev_valid[0];
      prev_dest[1]    = prev_dest[0];
      prev_data[1]    = prev_data[0];
      prev_outcome[1] = prev_outcome[0];
      prev_swapped[1] = prev_swapped[0];
      prev_valid[0]   = req_valid === 1'b1;
      prev_dest[0]    = req_dest;
      prev_data[0]    = req_data;
      prev_outcome[0] = 0;
      prev_swapped[0] = swapped;

      if (src_valid === 1'b1)
        take_beat();
      if (batch_go === 1'b1 && queue.size() != 0)
        early_batches++;

      // counts so far, once a batch has all its end markers
      if (report_due)
        $display("edge choice in %s: %0d edges formed, %0d swapped, %0d swaps with the second surely queued, %0d stopped by a record start, %0d lost with a swap behind and replayed, %0d end entries within two of a swap, %0d batches started with their edges queued, %0d resets in a batch",
                 where, formed_edges, swaps, certain_chances, start_behind, lost_before_swap, end_after_swap,
                 early_batches, resets_in_batch);
      report_due = 1'b0;
    end
  end

endmodule

// EDGE QUEUE PORTS
// The same rule at the issue FIFO, where the presence of the second entry is
// known: a pop is swapped exactly when the rule says so. The last two
// formed follow the pops, and an end entry is followed by the six end
// markers, so tiles 5 and 4 are the last two before the next edge.
module gat_edge_choice_queue_check (
  input logic        clk,
  input logic        rst_n,
  input logic        head_valid,
  input logic [15:0] head_slot,
  input logic        second_valid,
  input logic [15:0] second_slot,
  input logic        head_pop,
  input logic        head_swap
);

  import gat_pkg::*;

  logic [2:0] formed_last;
  logic [2:0] formed_before;
  logic       rule;

  assign rule = head_valid && head_slot[15:14] != TAG_END && second_valid
                && second_slot[15:14] == TAG_EDGE
                && (head_slot[9:7] == formed_last || head_slot[9:7] == formed_before)
                && second_slot[9:7] != formed_last && second_slot[9:7] != formed_before;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      formed_last   <= '0;
      formed_before <= '0;
    end else if (head_pop === 1'b1) begin
      if (head_swap !== rule)
        $error("%m: pop %0s where the rule %0s (head %h, second %h%0s, last two formed %0d, %0d)",
               head_swap ? "swapped" : "of the head", rule ? "swaps" : "takes the head",
               head_slot, second_slot, second_valid ? "" : " not queued", formed_last, formed_before);
      if (head_slot[15:14] == TAG_END) begin
        formed_last   <= 3'(TILES - 1);
        formed_before <= 3'(TILES - 2);
      end else begin
        formed_last   <= head_swap ? second_slot[9:7] : head_slot[9:7];
        formed_before <= formed_last;
      end
    end else if (head_swap === 1'b1)
      $error("%m: swap without a pop");
  end

endmodule
