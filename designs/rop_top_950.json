{
  "top": "rop_top",
  "files": [
    "build/g950/src/rtl/rop_pkg.sv",
    "build/g950/src/rtl/rop_check_arm.sv",
    "build/g950/src/rtl/rop_sync.sv",
    "build/g950/src/rtl/rop_clock_gate.sv",
    "build/g950/src/rtl/rop_sram_2p_64x64.sv",
    "build/g950/src/rtl/rop_sram_2p_128x64.sv",
    "build/g950/src/rtl/rop_slice_ingress.sv",
    "build/g950/src/rtl/rop_reorder.sv",
    "build/g950/src/rtl/rop_blend_factor.sv",
    "build/g950/src/rtl/rop_blend.sv",
    "build/g950/src/rtl/rop_tile_buffer.sv",
    "build/g950/src/rtl/rop_slice_config.sv",
    "build/g950/src/rtl/rop_slice.sv",
    "build/g950/src/rtl/rop_reset_sync.sv",
    "build/g950/src/rtl/rop_clock_mux.sv",
    "build/g950/src/rtl/rop_steer.sv",
    "build/g950/src/rtl/rop_tile_scheduler.sv",
    "build/g950/src/rtl/rop_spine_row.sv",
    "build/g950/src/rtl/rop_flush_gather.sv",
    "build/g950/src/rtl/rop_spine_config.sv",
    "build/g950/src/rtl/rop_top.sv"
  ],
  "inc": [],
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
  "spec": "doc/interface.rst",
  "model": "build/g950/src/tb/rop_ref_model.sv",
  "macros": [
    "rop_slice",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "bench": {
    "top": "rop_top_tb",
    "files": [
      "build/g950/src/tb/rop_ref_model.sv",
      "build/g950/src/tb/rop_stimulus.sv",
      "build/g950/src/tb/rop_shader_model.sv",
      "build/g950/src/tb/rop_l2_sink.sv",
      "build/g950/src/tb/rop_ring_driver.sv",
      "build/g950/src/tb/rop_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazard +then=empty_tiles",
      "+test=ready_drops",
      "+test=reset_clk +then=reset_pulse",
      "+test=reset_ring +then=ring_reset_commit",
      "+test=commit +then=clear_change",
      "+test=random_masks +seed=1",
      "+test=random +seed=2 +then=hazard",
      "+test=constant_factors +then=hazard",
      "+test=constant_register +then=commit_clk_reset",
      "+test=constant_refused +then=ring_reset_held",
      "+test=constant_boundary +then=saturate_window"
    ]
  },
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/rop_top_950_func.sdc"
    ]
  }
}
