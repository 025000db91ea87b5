{
  "top": "stereo_calibrator",
  "files": [
    "rtl/calibrator_pkg.sv",
    "rtl/solver_timing_pkg.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/stream_input.sv",
    "rtl/frame_control.sv",
    "rtl/bank_arbiter.sv",
    "rtl/band_writer.sv",
    "rtl/band_scheduler.sv",
    "rtl/band_read.sv",
    "rtl/sad_pe.sv",
    "rtl/sad_row.sv",
    "rtl/sad_array.sv",
    "rtl/cost_writer.sv",
    "rtl/matcher.sv",
    "rtl/minimum_second_pass.sv",
    "rtl/minimum_search.sv",
    "rtl/record_stores.sv",
    "rtl/fit_divider.sv",
    "rtl/fit_unit.sv",
    "rtl/result_port.sv",
    "rtl/control_registers.sv",
    "rtl/disparity_pipe.sv",
    "rtl/stereo_calibrator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "cfg_clk",
      "period_ns": 16.666,
      "target_ns": 16.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "stereo_calibrator_tb",
    "files": [
      "tb/stereo_calibrator_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=readback_hold",
      "+test=skipped_store",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=framing",
      "+test=backpressure",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/calibrator.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_grid_row_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}