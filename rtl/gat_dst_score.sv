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

  always_ff @(posedge clk) begin
    if (rst_n)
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
