{
  "top": "lal_lane",
  "files": [
    "rtl/common/lal_pkg.sv",
    "rtl/common/lal_sync.sv",
    "rtl/common/lal_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "rxclk",
      "period_ns": 7.758,
      "target_ns": 7.758
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lal_lane/config.mk", "sdc": ["constraints/lal_lane.func.sdc"]},
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "seq_rx_reset",
      "active": "high",
      "sync": false
    }
  ]
}