{
  "top": "fusion_blender",
  "files": [
    "build/eco5/src/rtl/ihp/clock_gate.sv",
    "build/eco5/src/rtl/ihp/sync_cell.sv",
    "build/eco5/src/rtl/ihp/sram_2p_512x32.sv",
    "build/eco5/src/rtl/ihp/sram_1p_512x64.sv",
    "build/eco5/src/rtl/ahb_regs.sv",
    "build/eco5/src/rtl/config_sync.sv",
    "build/eco5/src/rtl/row_divider.sv",
    "build/eco5/src/rtl/ring_slot.sv",
    "build/eco5/src/rtl/frame_sequencer.sv",
    "build/eco5/src/rtl/warp_stepper.sv",
    "build/eco5/src/rtl/warp_divide.sv",
    "build/eco5/src/rtl/tile_fetch.sv",
    "build/eco5/src/rtl/line_cache.sv",
    "build/eco5/src/rtl/bilinear_interp.sv",
    "build/eco5/src/rtl/warp_front.sv",
    "build/eco5/src/rtl/serial_divider.sv",
    "build/eco5/src/rtl/pixel_join.sv",
    "build/eco5/src/rtl/block_stats.sv",
    "build/eco5/src/rtl/guided_filter.sv",
    "build/eco5/src/rtl/pixel_delay.sv",
    "build/eco5/src/rtl/blend.sv",
    "build/eco5/src/rtl/fusion_blender.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "hclk",
      "period_ns": 15.15,
      "target_ns": 15.15
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fusion_blender_tb",
    "files": [
      "build/eco5/src/tb/fusion_blender_tb_pkg.sv",
      "build/eco5/src/tb/ahb_master.sv",
      "build/eco5/src/tb/frame_store_model.sv",
      "build/eco5/src/tb/sv_source.sv",
      "build/eco5/src/tb/out_sink.sv",
      "build/eco5/src/tb/port_monitor.sv",
      "build/eco5/src/tb/fusion_blender_harness.sv",
      "build/eco5/src/tb/fusion_blender_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
