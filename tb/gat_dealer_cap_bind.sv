bind gat_dealer gat_dealer_cap_check u_dealer_cap_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .deal_issuing (deal_issuing),
  .beat_valid   (beat_valid),
  .kind         (kind),
  .has_good     (has_good),
  .source_valid (source_valid),
  .second       (second),
  .second_tile  (second_tile),
  .deal         (deal),
  .beat_ok      (beat_ok),
  .record_ok    (record_ok),
  .holds        (holds),
  .estimate     (estimate)
);

bind gat_batch gat_dealer_cap_batch_check u_dealer_cap_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .deal_end     (deal_end),
  .batch_go     (batch_go),
  .ends_ahead   (ends_ahead),
  .deal_issuing (deal_issuing)
);
