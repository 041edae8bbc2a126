// Staging buffer of four dealer beats and the selector that packs their edges.
module gat_src_stage
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   beat_valid,         // record, edges or end
  input  logic [1:0]             beat_kind,
  input  logic [SRC_W-1:0]       beat_data,
  output logic [3:0]             beat_slots,         // slots of the last cycle's beat
  output logic                   beat_free,          // head entry leaves

  input  logic                   space_ok,           // edge queue takes four more slots
  output logic [2:0]             pack_pending,       // selected, not yet in pack_slots
  output logic [2:0]             pack_count,
  output logic [63:0]            pack_slots,

  output logic                   rec_write,
  output logic [16*LANES+15:0]   rec_data
);

  localparam int ENTRIES     = 4;
  localparam int SLOTS       = 14;                  // edges in an edge beat
  localparam int REC_SLOTS   = 6;                   // edges in a record beat
  localparam int REC_LSB     = 144;                 // first record edge
  localparam int DATA_W      = 240;                 // beat bits kept in an entry
  localparam int FEATURE_W   = 16 * LANES;

  // ARRIVING BEAT
  logic [SLOTS-1:0] arrive_mask;
  logic [3:0]       arrive_edges;

  always_comb begin
    arrive_mask = '0;
    if (beat_kind == KIND_RECORD) begin
      for (int j = 0; j < REC_SLOTS; j++)
        arrive_mask[j] = 3'(j) < beat_data[242:240]
                         && beat_data[REC_LSB + 16*j + 14 +: 2] != TAG_EMPTY;
    end else if (beat_kind == KIND_EDGES) begin
      for (int j = 0; j < SLOTS; j++)
        arrive_mask[j] = 4'(j) < beat_data[227:224]
                         && beat_data[16*j + 14 +: 2] != TAG_EMPTY;
    end
  end

  always_comb begin
    arrive_edges = '0;
    for (int j = 0; j < SLOTS; j++)
      arrive_edges = arrive_edges + 4'(arrive_mask[j]);
  end

  // Counted a cycle late, which keeps the adder off the level register's path.
  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_slots <= '0;
    else if (!beat_valid)
      beat_slots <= '0;
    else if (beat_kind == KIND_END)
      beat_slots <= 4'd1;
    else
      beat_slots <= arrive_edges;
  end

  // ENTRIES
  logic [1:0]        entry_kind [ENTRIES];
  logic [DATA_W-1:0] entry_data [ENTRIES];
  logic [SLOTS-1:0]  entry_mask [ENTRIES];
  logic [1:0]        write_ptr;
  logic [1:0]        head_ptr;
  logic [2:0]        count;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic              entry_clk;
    logic [1:0]        kind;
    logic [DATA_W-1:0] data;
    logic [SLOTS-1:0]  mask;

    gat_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_valid && write_ptr == 2'(i)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind <= beat_kind;
      data <= beat_data[DATA_W-1:0];
      mask <= arrive_mask;
    end

    assign entry_kind[i] = kind;
    assign entry_data[i] = data;
    assign entry_mask[i] = mask;
  end

  // SELECTION
  // The head mask alone decides which edges leave and when the entry is
  // freed. The data of the chosen slots is gathered a cycle later, from
  // the same entry, which a new beat cannot reach before then because the
  // freed credit and the beat each pass a port register.
  logic [1:0]       head_kind;
  logic [SLOTS-1:0] head_mask;
  logic             head_valid;
  logic             head_record;
  logic             head_end;

  assign head_kind   = entry_kind[head_ptr];
  assign head_mask   = entry_mask[head_ptr];
  assign head_valid  = count != 3'd0;
  assign head_record = head_valid && head_kind == KIND_RECORD;
  assign head_end    = head_valid && head_kind == KIND_END;

  logic [SLOTS-1:0] consumed;
  logic [SLOTS-1:0] remaining;
  logic [3:0]       rank [SLOTS];
  logic [3:0]       remaining_count;
  logic             select_go;
  logic [2:0]       select_count;
  logic [SLOTS-1:0] choice [4];                     // slot taken by each output

  assign remaining = head_mask & ~consumed;
  assign select_go = head_valid && !head_end && space_ok;

  always_comb begin
    for (int j = 0; j < SLOTS; j++) begin
      rank[j] = '0;
      for (int i = 0; i < j; i++)
        rank[j] = rank[j] + 4'(remaining[i]);
    end
    remaining_count = rank[SLOTS-1] + 4'(remaining[SLOTS-1]);
    for (int k = 0; k < 4; k++)
      for (int j = 0; j < SLOTS; j++)
        choice[k][j] = select_go && remaining[j] && rank[j] == 4'(k);
  end

  assign select_count = !select_go             ? 3'd0
                      : remaining_count > 4'd4 ? 3'd4
                      :                          3'(remaining_count);

  // RECORD AND START TAG
  // The first edge packed after a record carries the start tag, even when
  // the record beat itself brought no good edge.
  logic rec_done;
  logic start_pending;
  logic rec_take;
  logic start_tag;
  logic take_end;

  assign rec_take  = head_record && !rec_done;
  assign start_tag = (start_pending || rec_take) && select_count != 3'd0;
  assign take_end  = head_end && space_ok;
  assign beat_free = head_end ? space_ok
                   : head_valid && remaining_count <= 4'(select_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr     <= '0;
      head_ptr      <= '0;
      count         <= '0;
      consumed      <= '0;
      rec_done      <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      if (beat_valid)
        write_ptr <= write_ptr + 2'd1;
      if (beat_free)
        head_ptr <= head_ptr + 2'd1;
      count <= count + 3'(beat_valid) - 3'(beat_free);
      if (beat_free) begin
        consumed <= '0;
        rec_done <= 1'b0;
      end else begin
        consumed <= consumed | choice[0] | choice[1] | choice[2] | choice[3];
        rec_done <= rec_done || rec_take;
      end
      if (start_tag)
        start_pending <= 1'b0;
      else if (rec_take)
        start_pending <= 1'b1;
    end
  end

  // SELECTED SLOTS
  logic [1:0]       chosen_entry;
  logic [SLOTS-1:0] chosen [4];
  logic             chosen_start;
  logic             chosen_end;
  logic             chosen_record;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pack_pending <= '0;
      rec_write    <= 1'b0;
    end else begin
      pack_pending <= take_end ? 3'd1 : select_count;
      rec_write    <= rec_take;
    end
  end

  always_ff @(posedge clk) begin
    chosen_entry  <= head_ptr;
    chosen        <= choice;
    chosen_start  <= start_tag;
    chosen_end    <= take_end;
    chosen_record <= head_kind == KIND_RECORD;
  end

  // SLOT DATA
  // The tag bits of edges that only a record beat carries, and those of edge
  // slots 9 to 13, are read through the arrival mask instead.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [DATA_W-1:0] chosen_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0]       chosen_edge [SLOTS];
  logic [13:0]       picked [4];

  assign chosen_data = entry_data[chosen_entry];
  assign rec_data    = {chosen_data[143:128], chosen_data[FEATURE_W-1:0]};

  for (genvar j = 0; j < SLOTS; j++) begin : g_edge
    if (j < REC_SLOTS) begin : g_shared
      assign chosen_edge[j] = chosen_record ? chosen_data[REC_LSB + 16*j +: 14]
                                            : chosen_data[16*j +: 14];
    end else begin : g_plain
      assign chosen_edge[j] = chosen_data[16*j +: 14];
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      picked[k] = '0;
      for (int j = 0; j < SLOTS; j++)
        if (chosen[k][j])
          picked[k] = picked[k] | chosen_edge[j];
    end
  end

  // PACKED SLOTS
  logic [63:0] pack_next;
  logic        pack_clk;

  always_comb begin
    for (int k = 0; k < 4; k++)
      pack_next[16*k +: 16] = {TAG_EDGE, picked[k]};
    if (chosen_start)
      pack_next[15:14] = TAG_START;
    if (chosen_end)
      pack_next[15:0] = {TAG_END, 14'd0};
  end

  gat_clock_gate u_pack_gate (
    .clk         (clk),
    .enable      (pack_pending != 3'd0),
    .test_enable (scan_en),
    .gclk        (pack_clk)
  );

  always_ff @(posedge pack_clk)
    pack_slots <= pack_next;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pack_count <= '0;
    else
      pack_count <= pack_pending;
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

  // The dealer holds four beat credits, and every record brings at least one
  // good edge before the next record or end beat.
  staging_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !beat_valid || count < 3'(ENTRIES));
  record_has_edge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(head_end || rec_take) || !start_pending);

endmodule
