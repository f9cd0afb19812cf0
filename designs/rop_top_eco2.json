{
  "top": "rop_top",
  "files": [
    "build/eco2/src/rtl/rop_pkg.sv",
    "build/eco2/src/rtl/rop_check_arm.sv",
    "build/eco2/src/rtl/rop_sync.sv",
    "build/eco2/src/rtl/rop_clock_gate.sv",
    "build/eco2/src/rtl/rop_sram_2p_64x64.sv",
    "build/eco2/src/rtl/rop_sram_2p_128x64.sv",
    "build/eco2/src/rtl/rop_slice_ingress.sv",
    "build/eco2/src/rtl/rop_reorder.sv",
    "build/eco2/src/rtl/rop_blend_factor.sv",
    "build/eco2/src/rtl/rop_blend.sv",
    "build/eco2/src/rtl/rop_tile_buffer.sv",
    "build/eco2/src/rtl/rop_slice_config.sv",
    "build/eco2/src/rtl/rop_slice.sv",
    "build/eco2/src/rtl/rop_reset_sync.sv",
    "build/eco2/src/rtl/rop_clock_mux.sv",
    "build/eco2/src/rtl/rop_steer.sv",
    "build/eco2/src/rtl/rop_tile_scheduler.sv",
    "build/eco2/src/rtl/rop_spine_row.sv",
    "build/eco2/src/rtl/rop_flush_gather.sv",
    "build/eco2/src/rtl/rop_spine_config.sv",
    "build/eco2/src/rtl/rop_top.sv"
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
  "model": "build/eco2/src/tb/rop_ref_model.sv",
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
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco2/src/tb/rop_ref_model.sv",
      "build/eco2/src/tb/rop_stimulus.sv",
      "build/eco2/src/tb/rop_shader_model.sv",
      "build/eco2/src/tb/rop_l2_sink.sv",
      "build/eco2/src/tb/rop_ring_driver.sv",
      "build/eco2/src/tb/rop_top_tb.sv"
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
      "+test=random +seed=2",
      "+test=constant_factors",
      "+test=constant_register +then=commit_clk_reset",
      "+test=constant_refused +then=ring_reset_held",
      "+test=constant_boundary +then=saturate_window"
    ]
  },
  "flow": {
    "config": "tools/top.mk",
    "sdc": [
      "constraints/rop_top_func.sdc"
    ]
  }
}
