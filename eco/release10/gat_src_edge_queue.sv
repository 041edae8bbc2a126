// Edge queue: tagged edges four to a macro word, the partial word in flops and the issue FIFO.
module gat_src_edge_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [2:0]  pack_pending,              // selected, arriving next cycle
  input  logic [2:0]  pack_count,                // slots from the selector
  input  logic [63:0] pack_slots,
  output logic        space_ok,

  output logic        head_valid,
  output logic [15:0] head_slot,
  input  logic        head_pop
);

  localparam int CAPACITY   = 512;               // slots
  localparam int FIFO_DEPTH = 8;

  // SLOT POINTERS
  // Pointers count slots over two laps of the macro. The partial word at
  // write_slot is kept in tail and written to the macro only when complete,
  // and only complete words are read, so no row is read in the cycle it is
  // written.
  logic [9:0] write_slot;
  logic [9:0] read_slot;
  logic [9:0] read_base;
  logic [9:0] used;

  assign read_base = {read_slot[9:2], 2'b00};
  assign used      = write_slot - read_base + 10'(pack_count) + 10'(pack_pending);
  assign space_ok  = used <= 10'(CAPACITY - 4);

  // TAIL AND WORD WRITE
  logic [15:0] tail [3];
  logic [15:0] pack [4];
  logic [15:0] joined [7];
  logic [1:0]  tail_count;
  logic [3:0]  joined_count;
  logic        word_done;
  logic        tail_clk;

  assign tail_count   = write_slot[1:0];
  assign joined_count = 4'(tail_count) + 4'(pack_count);
  assign word_done    = joined_count >= 4'd4;

  always_comb begin
    for (int k = 0; k < 4; k++)
      pack[k] = pack_slots[16*k +: 16];
    for (int i = 0; i < 7; i++)
      joined[i] = pack[2'(i) - tail_count];
    for (int i = 0; i < 3; i++)
      if (2'(i) < tail_count)
        joined[i] = tail[i];
  end

  gat_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (pack_count != 3'd0),
    .test_enable (scan_en),
    .gclk        (tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    for (int i = 0; i < 3; i++)
      tail[i] <= word_done ? joined[i + 4] : joined[i];
  end

  // MACRO
  logic        fetch_word;
  logic [63:0] read_word;

  gat_rf128x64 u_queue (
    .clk   (clk),
    .ren   (fetch_word),
    .raddr (read_slot[8:2]),
    .rdata (read_word),
    .wen   (word_done),
    .waddr (write_slot[8:2]),
    .wdata ({joined[3], joined[2], joined[1], joined[0]}),
    .wmask ('1)
  );

  // FETCH
  // A complete word is read from the macro and pushed a cycle later. Slots of
  // the partial word are pushed straight from tail, but not in a cycle that
  // pushes a macro word, to keep the order.
  logic [3:0] fifo_count;
  logic       word_pending;
  logic [1:0] word_first;
  logic       word_ready;
  logic [1:0] tail_ready;
  logic [3:0] occupancy;
  logic       fetch_tail;

  assign word_ready = write_slot[9:2] != read_slot[9:2];
  assign tail_ready = write_slot[1:0] - read_slot[1:0];
  assign occupancy  = fifo_count + (word_pending ? 4'd4 - 4'(word_first) : 4'd0);
  assign fetch_word = word_ready && occupancy <= 4'd4;
  assign fetch_tail = !word_ready && tail_ready != 2'd0 && !word_pending
                      && fifo_count <= 4'(FIFO_DEPTH - 3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot   <= '0;
      read_slot    <= '0;
      word_pending <= 1'b0;
      word_first   <= '0;
    end else begin
      write_slot   <= write_slot + 10'(pack_count);
      word_pending <= fetch_word;
      if (fetch_word) begin
        read_slot  <= read_base + 10'd4;
        word_first <= read_slot[1:0];
      end else if (fetch_tail) begin
        read_slot  <= write_slot;
      end
    end
  end

  // ISSUE FIFO
  // A shift register, so that the issue stage decides from a flop at entry 0.
  logic [15:0] fifo [FIFO_DEPTH];
  logic [3:0]  fifo_base;
  logic [63:0] push_word;
  logic [1:0]  push_first;
  logic [2:0]  push_count;
  logic [15:0] rotated [4];
  logic        fifo_clk;

  assign push_word  = word_pending ? read_word : {16'd0, tail[2], tail[1], tail[0]};
  assign push_first = word_pending ? word_first : read_slot[1:0];
  assign push_count = word_pending ? 3'd4 - 3'(word_first)
                    : fetch_tail   ? 3'(tail_ready)
                    :                3'd0;
  assign fifo_base  = fifo_count - 4'(head_pop);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [1:0] index;
      index      = push_first + 2'(k);
      rotated[k] = push_word[16*index +: 16];
    end
  end

  gat_clock_gate u_fifo_gate (
    .clk         (clk),
    .enable      (head_pop || push_count != 3'd0),
    .test_enable (scan_en),
    .gclk        (fifo_clk)
  );

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_fifo
    logic [3:0]  offset;
    logic [15:0] shifted;

    assign offset = 4'(i) - fifo_base;

    if (i < FIFO_DEPTH - 1) begin : g_shift
      assign shifted = head_pop ? fifo[i + 1] : fifo[i];
    end else begin : g_last
      assign shifted = fifo[i];
    end

    always_ff @(posedge fifo_clk) begin
      if (4'(i) < fifo_base)
        fifo[i] <= shifted;
      else if (offset < 4'(push_count))
        fifo[i] <= rotated[offset[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      fifo_count <= '0;
    else
      fifo_count <= fifo_base + 4'(push_count);
  end

  assign head_valid = fifo_count != 4'd0;
  assign head_slot  = fifo[0];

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

  queue_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    used <= 10'(CAPACITY));
  fifo_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    fifo_count <= 4'(FIFO_DEPTH) && !(head_pop && !head_valid));
  no_read_during_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(fetch_word && word_done && read_slot[8:2] == write_slot[8:2]));

endmodule
