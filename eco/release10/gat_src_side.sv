// Tile source side: staging buffer, source and edge queues and the crossbar issue stage.
module gat_src_side
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            beat_valid,      // record, edges or end
  input  logic [1:0]                      beat_kind,
  input  logic [SRC_W-1:0]                beat_data,
  output logic                            beat_credit,
  output logic                            rec_credit,
  output logic [9:0]                      level,

  input  logic                            batch_go,
  input  logic                            grant,
  output logic                            req_valid,
  output logic [2:0]                      req_dest,
  output logic [payload_width(LANES)-1:0] req_data,
  output logic                            idle
);

  localparam int RECORD_W = 16 * LANES + 16;

  // STAGING BUFFER
  logic [3:0]          beat_slots;
  logic                space_ok;
  logic [2:0]          pack_pending;
  logic [2:0]          pack_count;
  logic [63:0]         pack_slots;
  logic                rec_write;
  logic [RECORD_W-1:0] rec_write_data;

  gat_src_stage #(.LANES(LANES)) u_stage (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_kind    (beat_kind),
    .beat_data    (beat_data),
    .beat_slots   (beat_slots),
    .beat_free    (beat_credit),
    .space_ok     (space_ok),
    .pack_pending (pack_pending),
    .pack_count   (pack_count),
    .pack_slots   (pack_slots),
    .rec_write    (rec_write),
    .rec_data     (rec_write_data)
  );

  // EDGE QUEUE
  logic        head_valid;
  logic [15:0] head_slot;
  logic        head_pop;

  gat_src_edge_queue u_edges (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pack_pending (pack_pending),
    .pack_count   (pack_count),
    .pack_slots   (pack_slots),
    .space_ok     (space_ok),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_pop     (head_pop)
  );

  // SOURCE QUEUE
  logic                rec_take;
  logic [RECORD_W-1:0] rec_read_data;

  gat_src_record_queue #(.LANES(LANES)) u_records (
    .clk        (clk),
    .rst_n      (rst_n),
    .write      (rec_write),
    .write_data (rec_write_data),
    .take       (rec_take),
    .read       (rec_credit),
    .read_data  (rec_read_data)
  );

  // ISSUE
  logic edge_granted;
  logic end_taken;

  gat_issue #(.LANES(LANES)) u_issue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_pop     (head_pop),
    .rec_take     (rec_take),
    .rec_read     (rec_credit),
    .rec_data     (rec_read_data),
    .batch_go     (batch_go),
    .grant        (grant),
    .req_valid    (req_valid),
    .req_dest     (req_dest),
    .req_data     (req_data),
    .edge_granted (edge_granted),
    .end_taken    (end_taken),
    .idle         (idle)
  );

  // LEVEL
  // Edges and end entries count from the staging buffer until their request
  // is granted or the end entry starts the markers.
  logic [10:0] level_next;

  assign level_next = {1'b0, level} + 11'(beat_slots) - 11'(edge_granted) - 11'(end_taken);

  always_ff @(posedge clk) begin
    if (!rst_n)
      level <= '0;
    else
      level <= level_next[9:0];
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

  level_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !level_next[10]);

endmodule
