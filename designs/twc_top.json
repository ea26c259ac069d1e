{
  "top": "twc_top",
  "files": [
    "rtl/twc_pkg.sv",
    "rtl/twc_clock_gate.sv",
    "rtl/twc_sync.sv",
    "rtl/twc_reset_sync.sv",
    "rtl/twc_sram_1024x64.sv",
    "rtl/twc_sram_256x48.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_binner.sv",
    "rtl/lane_scorer.sv",
    "rtl/lane_lattice.sv",
    "rtl/lane_comparator.sv",
    "rtl/lane_egress.sv",
    "rtl/lane_memory.sv",
    "rtl/lane_pass.sv",
    "rtl/lane_ring_stop.sv",
    "rtl/twc_lane.sv",
    "rtl/top_reset.sv",
    "rtl/top_edge.sv",
    "rtl/top_station.sv",
    "rtl/top_line_timer.sv",
    "rtl/top_merge.sv",
    "rtl/top_summary.sv",
    "rtl/top_ring_stop.sv",
    "rtl/twc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 10, "target_ns": 10},
    {"port": "ring_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "twc_tb",
    "files": ["tb/twc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=seams",
      "+test=reference",
      "+test=drain",
      "+test=reset_ring",
      "+test=reset",
      "+test=reset_sweep",
      "+test=commit",
      "+test=settings",
      "+test=ring",
      "+test=scoring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/twc_model.py",
  "macros": ["twc_lane", "RM_IHPSG13_1P_1024x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/top/config.mk", "sdc": ["constraints/twc_top.func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
