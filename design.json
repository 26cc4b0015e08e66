{
  "top": "fusion_blender",
  "files": [
    "rtl/ihp/clock_gate.sv",
    "rtl/ihp/sync_cell.sv",
    "rtl/ihp/sram_2p_512x32.sv",
    "rtl/ihp/sram_1p_512x64.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_sync.sv",
    "rtl/row_divider.sv",
    "rtl/ring_slot.sv",
    "rtl/frame_sequencer.sv",
    "rtl/warp_stepper.sv",
    "rtl/warp_divide.sv",
    "rtl/tile_fetch.sv",
    "rtl/line_cache.sv",
    "rtl/bilinear_interp.sv",
    "rtl/warp_front.sv",
    "rtl/serial_divider.sv",
    "rtl/pixel_join.sv",
    "rtl/block_stats.sv",
    "rtl/guided_filter.sv",
    "rtl/pixel_delay.sv",
    "rtl/blend.sv",
    "rtl/fusion_blender.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "hclk", "period_ns": 15.15, "target_ns": 15.15}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "fusion_blender_tb",
    "files": [
      "tb/fusion_blender_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/frame_store_model.sv",
      "tb/sv_source.sv",
      "tb/out_sink.sv",
      "tb/port_monitor.sv",
      "tb/fusion_blender_harness.sv",
      "tb/fusion_blender_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=frame256",
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=warp +seed=1",
      "+test=warp +seed=2",
      "+test=damping",
      "+test=out_stall",
      "+test=registers",
      "+test=resets",
      "+test=commit_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fusion_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_cycles_per_kpixel", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
