{
  "top": "slc_pair",
  "files": [
    "build/eco5/rtl/slc_sync.sv",
    "build/eco5/rtl/slc_reset_sync.sv",
    "build/eco5/rtl/slc_clock_gate.sv",
    "build/eco5/rtl/slc_lockup_latch.sv",
    "build/eco5/rtl/slc_sram_256x32.sv",
    "build/eco5/rtl/slc_sram_512x64.sv",
    "build/eco5/rtl/slc_intake.sv",
    "build/eco5/rtl/slc_binning.sv",
    "build/eco5/rtl/slc_line_buffer.sv",
    "build/eco5/rtl/slc_column_lane.sv",
    "build/eco5/rtl/lp/slc_row_engine.sv",
    "build/eco5/rtl/lp/slc_sequencer.sv",
    "build/eco5/rtl/lp/slc_stray_engine.sv",
    "build/eco5/rtl/slc_fit.sv",
    "build/eco5/rtl/slc_scale.sv",
    "build/eco5/rtl/slc_correction.sv",
    "build/eco5/rtl/slc_readback.sv",
    "build/eco5/rtl/slc_apb.sv",
    "build/eco5/rtl/lp/slc_regs.sv",
    "build/eco5/rtl/lp/slc.sv",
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
      "constraints/slc_pair_eco5_func.sdc"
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
