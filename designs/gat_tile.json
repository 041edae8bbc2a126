{
  "top": "gat_tile",
  "files": [
    "rtl/gat_pkg.sv",
    "rtl/gat_clock_gate.sv",
    "rtl/gat_fp_score_fixed.sv",
    "rtl/gat_rf128x64.sv",
    "rtl/gat_rf64x64.sv",
    "rtl/gat_sweep.sv",
    "rtl/gat_tile_cfg.sv",
    "rtl/gat_accum.sv",
    "rtl/gat_dst_stage.sv",
    "rtl/gat_exp.sv",
    "rtl/gat_issue.sv",
    "rtl/gat_lane_mul.sv",
    "rtl/gat_logit.sv",
    "rtl/gat_recip.sv",
    "rtl/gat_round.sv",
    "rtl/gat_src_edge_queue.sv",
    "rtl/gat_src_record_queue.sv",
    "rtl/gat_src_stage.sv",
    "rtl/gat_dst_input.sv",
    "rtl/gat_dst_lane.sv",
    "rtl/gat_dst_score.sv",
    "rtl/gat_dst_total.sv",
    "rtl/gat_src_side.sv",
    "rtl/gat_dst_pipe.sv",
    "rtl/gat_dst_side.sv",
    "rtl/gat_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.909, "target_ns": 0.909}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "gat_tile_tb",
    "files": ["tb/gat_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=backtoback",
      "+test=collide",
      "+test=exact",
      "+test=powerlaw",
      "+test=random",
      "+test=random +seed=2",
      "+test=reset_mid",
      "+test=reset_min",
      "+test=specials",
      "+test=starve"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gat_model.py",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/gat_tile/config.mk", "sdc": ["constraints/gat_tile_func.sdc"]},
  "goal": {"figure": "bench_edges_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
