{
  "top": "slc_pair",
  "files": [
    "rtl/slc_sync.sv",
    "rtl/slc_reset_sync.sv",
    "rtl/slc_clock_gate.sv",
    "rtl/slc_lockup_latch.sv",
    "rtl/slc_sram_256x32.sv",
    "rtl/slc_sram_512x64.sv",
    "rtl/slc_intake.sv",
    "rtl/slc_binning.sv",
    "rtl/slc_line_buffer.sv",
    "rtl/slc_column_lane.sv",
    "rtl/lp/slc_row_engine.sv",
    "rtl/lp/slc_sequencer.sv",
    "rtl/lp/slc_stray_engine.sv",
    "rtl/slc_fit.sv",
    "rtl/slc_scale.sv",
    "rtl/slc_correction.sv",
    "rtl/slc_readback.sv",
    "rtl/slc_apb.sv",
    "rtl/lp/slc_regs.sv",
    "rtl/lp/slc.sv",
    "rtl/slc_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pix_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "pix_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slc_pair_tb",
    "files": [
      "tb/slc_scene_pkg.sv",
      "tb/slc_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=chain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slc_model.py",
  "macros": [
    "slc",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/slc_pair_lp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
