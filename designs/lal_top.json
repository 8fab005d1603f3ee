{
  "top": "lal_top",
  "files": [
    "rtl/common/lal_pkg.sv",
    "rtl/common/lal_sync.sv",
    "rtl/common/lal_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.518, "target_ns": 7.518},
    {"port": "rxclk0", "period_ns": 7.758, "target_ns": 7.758},
    {"port": "rxclk1", "period_ns": 7.758, "target_ns": 7.758},
    {"port": "rxclk2", "period_ns": 7.758, "target_ns": 7.758},
    {"port": "rxclk3", "period_ns": 7.758, "target_ns": 7.758},
    {"port": "hclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": null,
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/lal_top/config.mk", "sdc": ["constraints/lal_top.func.sdc"]},
  "goal": {"figure": "bench_beats_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
