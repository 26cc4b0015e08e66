{
  "top": "fusion_blender",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 15.15, "target_ns": 15.15}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fusion_blender_tb",
    "files": [],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/plan.rst",
  "model": "model/fusion_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kpixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
