bind gat_tile gat_edge_choice_check u_edge_choice_check (
  .clk       (clk),
  .rst_n     (rst_n),
  .src_valid (src_valid),
  .src_kind  (src_kind),
  .src_data  (src_data),
  .batch_go  (batch_go),
  .req_valid (xbar_req_valid),
  .req_dest  (xbar_req_dest),
  .req_data  (xbar_req_data),
  .grant     (xbar_grant)
);

bind gat_src_edge_queue gat_edge_choice_queue_check u_edge_choice_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .head_valid   (head_valid),
  .head_slot    (head_slot),
  .second_valid (second_valid),
  .second_slot  (second_slot),
  .head_pop     (head_pop),
  .head_swap    (head_swap)
);
