// Fixed-point logit of a source and a destination score (D3).
module gat_logit (
  input  logic [15:0] source_score,   // BF16
  input  logic [15:0] dest_score,     // BF16
  output logic        nan,
  output logic [26:0] logit           // signed, 16 fraction bits
);

  // SCORE TO FIXED POINT
  logic [25:0] source_fixed;
  logic [25:0] dest_fixed;
  logic        source_nan;
  logic        dest_nan;
  logic        source_inf;
  logic        dest_inf;

  gat_fp_score_fixed u_source (
    .score (source_score),
    .fixed (source_fixed),
    .nan   (source_nan),
    .inf   (source_inf)
  );

  gat_fp_score_fixed u_dest (
    .score (dest_score),
    .fixed (dest_fixed),
    .nan   (dest_nan),
    .inf   (dest_inf)
  );

  // SUM
  assign logit = {source_fixed[25], source_fixed} + {dest_fixed[25], dest_fixed};
  assign nan   = source_nan || dest_nan
              || (source_inf && dest_inf && source_score[15] != dest_score[15]);

endmodule
