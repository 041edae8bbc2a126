// Two-beat buffer of destination scores, written one row at a time into the total macro's slots.
module gat_dst_score (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         score_valid,
  input  logic [132:0] score_data,        // eight scores, block, batch parity
  input  logic         fire,              // the head write takes the write port
  output logic         pending,
  output logic [6:0]   row,
  output logic         parity,
  output logic [15:0]  value,
  output logic         score_credit,
  output logic         empty
);

  // POINTERS
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [2:0] index;                  // next row of the head beat
  logic       last;

  assign last = fire && index == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      count         <= 2'd0;
      index         <= 3'd0;
      score_credit  <= 1'b0;
    end else begin
      if (score_valid)
        write_pointer <= !write_pointer;
      if (last)
        read_pointer <= !read_pointer;
      if (fire)
        index <= index + 3'd1;
      count        <= count + {1'b0, score_valid} - {1'b0, last};
      score_credit <= last;
    end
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

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen)
      assert (!(score_valid && count == 2'd2))
        else $error("score buffer overflow");
  end

  // BEATS
  logic [1:0][132:0] beats;

  for (genvar i = 0; i < 2; i++) begin : g_beat
    gat_dst_stage #(.WIDTH(133)) u_beat (
      .clk     (clk),
      .scan_en (scan_en),
      .load    (score_valid && write_pointer == 1'(i)),
      .d       (score_data),
      .q       (beats[i])
    );
  end

  // HEAD WRITE
  logic [132:0] head;

  assign head    = beats[read_pointer];
  assign pending = count != 2'd0;
  assign empty   = count == 2'd0;
  assign row     = {head[131:128], index};
  assign parity  = head[132];
  assign value   = head[16*index +: 16];

endmodule
