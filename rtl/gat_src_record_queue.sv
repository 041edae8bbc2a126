// Source queue: 64 records in two-port macros, read one record ahead by the issue stage.
module gat_src_record_queue #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   write,
  input  logic [16*LANES+15:0]   write_data,     // score over features

  input  logic                   take,           // issue stage wants the next record
  output logic                   read,           // a row is read, so it is free
  output logic [16*LANES+15:0]   read_data       // holds until the next read
);

  localparam int RECORD_W = 16 * LANES + 16;
  localparam int MACROS   = (RECORD_W + 63) / 64;
  localparam int WORD_W   = 64 * MACROS;

  // POINTERS
  logic [6:0] write_ptr;
  logic [6:0] read_ptr;

  assign read = take && write_ptr != read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write)
        write_ptr <= write_ptr + 7'd1;
      if (read)
        read_ptr <= read_ptr + 7'd1;
    end
  end

  // MACROS
  // A row written in this cycle is not yet counted, so it is never read in
  // the cycle it is written.
  logic [WORD_W-1:0] word_in;
  logic [WORD_W-1:0] word_mask;

  // Bits above the record are never written, and their read data is dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_W-1:0] word_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign word_in   = WORD_W'(write_data);
  assign word_mask = WORD_W'({RECORD_W{1'b1}});

  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    gat_rf64x64 u_macro (
      .clk   (clk),
      .ren   (read),
      .raddr (read_ptr[5:0]),
      .rdata (word_out[64*m +: 64]),
      .wen   (write),
      .waddr (write_ptr[5:0]),
      .wdata (word_in[64*m +: 64]),
      .wmask (word_mask[64*m +: 64])
    );
  end

  assign read_data = word_out[RECORD_W-1:0];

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

  record_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !write || 7'(write_ptr - read_ptr) < 7'd64);

endmodule
