{
  "top": "gat_top",
  "files": [
    "rtl/gat_pkg.sv",
    "rtl/gat_batch.sv",
    "rtl/gat_clock_gate.sv",
    "rtl/gat_core_counters.sv",
    "rtl/gat_dealer_choice.sv",
    "rtl/gat_egress.sv",
    "rtl/gat_fp_score_fixed.sv",
    "rtl/gat_ingress.sv",
    "rtl/gat_reset_sync.sv",
    "rtl/gat_rf128x64.sv",
    "rtl/gat_rf64x64.sv",
    "rtl/gat_scan_lockup.sv",
    "rtl/gat_sweep.sv",
    "rtl/gat_sync2.sv",
    "rtl/gat_tile_cfg.sv",
    "rtl/gat_xbar_arbiter.sv",
    "rtl/gat_accum.sv",
    "rtl/gat_dealer.sv",
    "rtl/gat_dst_stage.sv",
    "rtl/gat_exp.sv",
    "rtl/gat_issue.sv",
    "rtl/gat_lane_mul.sv",
    "rtl/gat_logit.sv",
    "rtl/gat_recip.sv",
    "rtl/gat_regs.sv",
    "rtl/gat_regs_core.sv",
    "rtl/gat_round.sv",
    "rtl/gat_src_edge_queue.sv",
    "rtl/gat_src_record_queue.sv",
    "rtl/gat_src_stage.sv",
    "rtl/gat_xbar.sv",
    "rtl/gat_dst_input.sv",
    "rtl/gat_dst_lane.sv",
    "rtl/gat_dst_score.sv",
    "rtl/gat_dst_total.sv",
    "rtl/gat_src_side.sv",
    "rtl/gat_dst_pipe.sv",
    "rtl/gat_dst_side.sv",
    "rtl/gat_tile.sv",
    "rtl/gat_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "hclk", "period_ns": 1.25, "target_ns": 1.25}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hrst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "gat_top_tb",
    "files": ["tb/gat_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=ahb",
      "+test=config",
      "+test=degree",
      "+test=egress",
      "+test=errors",
      "+test=hot",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_min",
      "+test=special",
      "+test=starve"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gat_model.py",
  "macros": ["gat_tile", "fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gat_top/config.mk", "sdc": ["constraints/gat_top_func.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
