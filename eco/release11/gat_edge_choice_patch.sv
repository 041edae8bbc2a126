// Release 1.1 edge choice as logic patched into release 1.0's routed tile.
module gat_edge_choice_patch (
  input  logic        clk,
  input  logic        reset,                     // the issue stage's synchronous reset, active high
  input  logic [15:0] head_n,                    // issue FIFO entry 0, from its flops' QN
  input  logic [15:0] second_n,                  // entry 1
  input  logic [3:0]  count_n,
  input  logic        spare_valid_n,
  input  logic        marker_phase_n,
  input  logic        hold_n,
  input  logic        next_valid_n,
  input  logic [2:0]  marker_index_n,
  output logic [13:0] picked_n,                  // to the issue stage's uses of entry 0
  output logic [15:0] shift_n                    // to entry 0's shift input, in place of entry 1
);

  // FLOP OUTPUTS
  logic [15:0] head;
  logic [15:0] second;
  logic [3:0]  count;
  logic        spare_valid;
  logic        marker_phase;
  logic        hold;
  logic        next_valid;
  logic [2:0]  marker_index;

  assign head         = ~head_n;
  assign second       = ~second_n;
  assign count        = ~count_n;
  assign spare_valid  = ~spare_valid_n;
  assign marker_phase = ~marker_phase_n;
  assign hold         = ~hold_n;
  assign next_valid   = ~next_valid_n;
  assign marker_index = ~marker_index_n;

  // FILL
  logic head_valid;
  logic second_valid;
  logic head_end;
  logic head_start;
  logic room;
  logic take_marker;
  logic start_end;
  logic take_edge;
  logic fill;

  assign head_valid   = count != 4'd0;
  assign second_valid = count >= 4'd2;
  assign head_end     = head[15:14] == 2'b10;
  assign head_start   = head[15:14] == 2'b01;
  assign room         = !spare_valid;
  assign take_marker  = room && marker_phase;
  assign start_end    = room && !marker_phase && !hold && head_valid && head_end;
  assign take_edge    = room && !marker_phase && !hold && head_valid && !head_end
                        && (!head_start || next_valid);
  assign fill         = take_marker || start_end || take_edge;

  // EDGE CHOICE
  logic [2:0]  formed_last;
  logic [2:0]  formed_before;
  logic        swap;
  logic [13:0] picked;
  logic [2:0]  formed_dest;

  assign swap = take_edge && second_valid && second[15:14] == 2'b00
                && (head[9:7] == formed_last || head[9:7] == formed_before)
                && second[9:7] != formed_last && second[9:7] != formed_before;
  assign picked      = swap ? second[13:0] : head[13:0];
  assign formed_dest = marker_phase ? marker_index
                     : head_end     ? 3'd0
                     :                picked[9:7];

  always_ff @(posedge clk) begin
    if (reset) begin
      formed_last   <= '0;
      formed_before <= '0;
    end else if (fill) begin
      formed_last   <= formed_dest;
      formed_before <= formed_last;
    end
  end

  // OUTPUTS
  // A swapped pop keeps entry 0 and clears its record start tag (bit 14).
  assign picked_n = ~picked;
  assign shift_n  = swap ? {head_n[15], 1'b1, head_n[13:0]} : second_n;

endmodule
