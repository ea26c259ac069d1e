{
  "top": "twc_lane",
  "files": [
    "build/eco/src/rtl/twc_pkg.sv",
    "build/eco/src/rtl/twc_clock_gate.sv",
    "build/eco/src/rtl/twc_sync.sv",
    "build/eco/src/rtl/twc_reset_sync.sv",
    "build/eco/src/rtl/twc_sram_1024x64.sv",
    "build/eco/src/rtl/twc_sram_256x48.sv",
    "build/eco/src/rtl/lane_ingress.sv",
    "build/eco/src/rtl/lane_binner.sv",
    "build/eco/src/rtl/lane_scorer.sv",
    "build/eco/src/rtl/lane_lattice.sv",
    "build/eco/src/rtl/lane_comparator.sv",
    "build/eco/src/rtl/lane_egress.sv",
    "build/eco/src/rtl/lane_memory.sv",
    "build/eco/src/rtl/lane_pass.sv",
    "build/eco/src/rtl/lane_ring_stop.sv",
    "build/eco/src/rtl/twc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "twc_tb",
    "files": [
      "build/eco/src/rtl/top_reset.sv",
      "build/eco/src/rtl/top_edge.sv",
      "build/eco/src/rtl/top_station.sv",
      "build/eco/src/rtl/top_line_timer.sv",
      "build/eco/src/rtl/top_merge.sv",
      "build/eco/src/rtl/top_summary.sv",
      "build/eco/src/rtl/top_ring_stop.sv",
      "build/eco/src/rtl/twc_top.sv",
      "build/eco/src/tb/twc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=drain",
      "+test=reference",
      "+test=reset",
      "+test=reset_sweep",
      "+test=reset_ring",
      "+test=ring",
      "+test=seams",
      "+test=settings",
      "+test=scoring"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/twc_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/twc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
