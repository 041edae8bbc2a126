// Destination side of a tile: input buffer, weight and scatter-add pipeline, score writes and sweep.
module gat_dst_side
  import gat_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  input  logic                            xbar_in_valid,
  input  logic [payload_width(LANES)-1:0] xbar_in_data,
  output logic                            xbar_in_credit,

  input  logic                            score_valid,
  input  logic [132:0]                    score_data,
  output logic                            score_credit,

  output logic                            res_valid,
  output logic [16*LANES-1:0]             res_data,
  input  logic                            res_credit,

  input  logic [23:0]                     k_neg,
  input  logic                            batch_go,
  output logic                            dst_idle
);

  localparam int MACROS = (LANES + 1) / 2;

  typedef enum logic [1:0] {
    STATE_CLEAR = 2'd0,               // writing +0 into every row after reset
    STATE_IDLE  = 2'd1,               // waiting for batch_go
    STATE_RUN   = 2'd2,
    STATE_SWEEP = 2'd3
  } state_t;

  state_t state;

  // INPUT BUFFER
  logic                pop;
  logic                head_valid;
  logic                head_end;
  logic                head_parity;
  logic [6:0]          head_row;
  logic [15:0]         head_score;
  logic [16*LANES-1:0] head_features;
  logic                input_empty;

  gat_dst_input #(.LANES(LANES)) u_input (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .xbar_in_valid (xbar_in_valid),
    .xbar_in_data  (xbar_in_data),
    .pop           (pop),
    .head_valid    (head_valid),
    .head_end      (head_end),
    .head_parity   (head_parity),
    .head_row      (head_row),
    .head_score    (head_score),
    .head_features (head_features),
    .empty         (input_empty)
  );

  // SCORE BUFFER
  logic        score_fire;
  logic        score_pending;
  logic [6:0]  score_row;
  logic        score_parity;
  logic [15:0] score_value;
  logic        score_empty;

  gat_dst_score u_score (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .score_valid  (score_valid),
    .score_data   (score_data),
    .fire         (score_fire),
    .pending      (score_pending),
    .row          (score_row),
    .parity       (score_parity),
    .value        (score_value),
    .score_credit (score_credit),
    .empty        (score_empty)
  );

  // PIPELINE
  logic                 issue;
  logic                 sweep_issue;
  logic [7:0]           sweep_row;
  logic                 clear;
  logic [6:0]           clear_row;
  logic                 full;
  logic                 pipe_empty;
  logic                 d1_valid;
  logic [6:0]           d1_row;
  logic                 write_valid;
  logic                 sweep_busy;
  logic                 sweep_write;

  logic                 total_ren;
  logic [6:0]           total_raddr;
  logic [63:0]          total_rdata;
  logic                 total_wen;
  logic [6:0]           total_waddr;
  logic [63:0]          total_wdata;
  logic [63:0]          total_wmask;
  logic                 sum_ren;
  logic [6:0]           sum_raddr;
  logic [64*MACROS-1:0] sum_rdata;
  logic                 sum_wen;
  logic [6:0]           sum_waddr;
  logic [64*MACROS-1:0] sum_wdata;

  gat_dst_pipe #(.LANES(LANES)) u_pipe (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .issue          (issue),
    .issue_row      (head_row),
    .issue_parity   (head_parity),
    .issue_score    (head_score),
    .issue_features (head_features),
    .k_neg          (k_neg),
    .sweep_issue    (sweep_issue),
    .sweep_row      (sweep_row[6:0]),
    .clear          (clear),
    .clear_row      (clear_row),
    .score_fire     (score_fire),
    .score_row      (score_row),
    .score_parity   (score_parity),
    .score_value    (score_value),
    .full           (full),
    .empty          (pipe_empty),
    .d1_valid       (d1_valid),
    .d1_row         (d1_row),
    .write_valid    (write_valid),
    .sweep_busy     (sweep_busy),
    .sweep_write    (sweep_write),
    .res_valid      (res_valid),
    .res_data       (res_data),
    .total_ren      (total_ren),
    .total_raddr    (total_raddr),
    .total_rdata    (total_rdata),
    .total_wen      (total_wen),
    .total_waddr    (total_waddr),
    .total_wdata    (total_wdata),
    .total_wmask    (total_wmask),
    .sum_ren        (sum_ren),
    .sum_raddr      (sum_raddr),
    .sum_rdata      (sum_rdata),
    .sum_wen        (sum_wen),
    .sum_waddr      (sum_waddr),
    .sum_wdata      (sum_wdata)
  );

  // MACROS
  gat_rf128x64 u_total_rf (
    .clk   (clk),
    .ren   (total_ren),
    .raddr (total_raddr),
    .rdata (total_rdata),
    .wen   (total_wen),
    .waddr (total_waddr),
    .wdata (total_wdata),
    .wmask (total_wmask)
  );

  for (genvar m = 0; m < MACROS; m++) begin : g_sum_rf
    gat_rf128x64 u_sum_rf (
      .clk   (clk),
      .ren   (sum_ren),
      .raddr (sum_raddr),
      .rdata (sum_rdata[64*m +: 64]),
      .wen   (sum_wen),
      .waddr (sum_waddr),
      .wdata (sum_wdata[64*m +: 64]),
      .wmask ({64{1'b1}})
    );
  end

  // D0 ISSUE
  // A score write needs a cycle with no update write and no read of its
  // row. When every stage holds an update, one cycle is held at D0, and
  // when that bubble reaches D10 an update to the score's row is held once
  // more, so that the write finds the port and the row free together.
  logic [10:1] reserved;              // the held bubble is in this stage
  logic        hold_full;
  logic        hold_row;

  assign hold_full = score_pending && full;
  assign hold_row  = score_pending && reserved[10] && head_row == score_row;
  assign pop       = state == STATE_RUN && head_valid && (head_end || !(hold_full || hold_row));
  assign issue     = pop && !head_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved       <= '0;
      xbar_in_credit <= 1'b0;
    end else begin
      reserved       <= {reserved[9:1], hold_full};
      xbar_in_credit <= pop;
    end
  end

  // SCORE WRITE
  logic read_hits_score;

  assign read_hits_score = (d1_valid && d1_row == score_row)
                        || (sweep_issue && sweep_row[6:0] == score_row);
  assign score_fire      = score_pending && state != STATE_CLEAR && !write_valid && !sweep_write
                        && !read_hits_score;

  // BATCH CONTROL
  logic [2:0] markers;
  logic [3:0] credits;
  logic       res_credit_q;
  logic       swept;

  assign clear       = state == STATE_CLEAR;
  assign sweep_issue = state == STATE_SWEEP && !sweep_row[7] && credits != 4'd0;
  assign swept       = sweep_row[7] && !sweep_busy;
  assign dst_idle    = state == STATE_IDLE && score_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= STATE_CLEAR;
      clear_row    <= 7'd0;
      markers      <= 3'd0;
      sweep_row    <= 8'd0;
      credits      <= 4'd0;
      res_credit_q <= 1'b0;
    end else begin
      res_credit_q <= res_credit;
      credits      <= credits + {3'd0, res_credit_q} - {3'd0, sweep_issue};
      case (state)
        STATE_CLEAR: begin
          clear_row <= clear_row + 7'd1;
          if (clear_row == 7'd127)
            state <= STATE_IDLE;
        end
        STATE_IDLE: begin
          if (batch_go) begin
            state     <= STATE_RUN;
            markers   <= 3'd0;
            sweep_row <= 8'd0;
          end
        end
        STATE_RUN: begin
          if (pop && head_end)
            markers <= markers + 3'd1;
          if (markers == 3'd6 && pipe_empty && input_empty)
            state <= STATE_SWEEP;
        end
        STATE_SWEEP: begin
          if (sweep_issue)
            sweep_row <= sweep_row + 8'd1;
          if (swept)
            state <= STATE_IDLE;
        end
      endcase
    end
  end

  // LATENCY CHECK
  // An update that reaches the port while a batch runs, with nothing ahead
  // of it in the port register, the buffer or the pipeline, must write its
  // row within 14 cycles of the port.
  logic       watch_active;
  logic [3:0] watch_age;
  logic [6:0] watch_row;
  logic       watch_start;

  assign watch_start = xbar_in_valid && !xbar_in_data[pl_end_bit(LANES)] && state == STATE_RUN
                    && input_empty && pipe_empty && !watch_active;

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
    if (!rst_n) begin
      watch_active <= 1'b0;
    end else begin
      if (watch_active) begin
        watch_age <= watch_age + 4'd1;
        if (write_valid && sum_waddr == watch_row)
          watch_active <= 1'b0;
        else
          assert (!reset_seen || watch_age < 4'd14)
            else $error("update to row %0d not written 14 cycles after the port", watch_row);
      end
      if (watch_start) begin
        watch_active <= 1'b1;
        watch_age    <= 4'd1;
        watch_row    <= xbar_in_data[pl_row_lsb(LANES) +: 7];
      end
    end
  end

endmodule
