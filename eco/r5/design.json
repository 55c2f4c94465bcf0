{
  "top": "fulmar",
  "files": [
    "build/r5/src/rtl/fulmar_pkg.sv",
    "build/r5/src/rtl/fulmar.sv",
    "build/r5/src/rtl/fulmar_axi_lite.sv",
    "build/r5/src/rtl/fulmar_cascade.sv",
    "build/r5/src/rtl/fulmar_cascade_control.sv",
    "build/r5/src/rtl/fulmar_cell_store.sv",
    "build/r5/src/rtl/fulmar_cell_sum.sv",
    "build/r5/src/rtl/fulmar_cell_window.sv",
    "build/r5/src/rtl/fulmar_channel_sums.sv",
    "build/r5/src/rtl/fulmar_clock_gate.sv",
    "build/r5/src/rtl/fulmar_column_loader.sv",
    "build/r5/src/rtl/fulmar_control.sv",
    "build/r5/src/rtl/fulmar_core_control.sv",
    "build/r5/src/rtl/fulmar_detection_output.sv",
    "build/r5/src/rtl/fulmar_early_sum.sv",
    "build/r5/src/rtl/fulmar_feature_fifo.sv",
    "build/r5/src/rtl/fulmar_feature_path.sv",
    "build/r5/src/rtl/fulmar_gradient.sv",
    "build/r5/src/rtl/fulmar_late_score.sv",
    "build/r5/src/rtl/fulmar_level_geometry.sv",
    "build/r5/src/rtl/fulmar_line_store.sv",
    "build/r5/src/rtl/fulmar_mac_unit.sv",
    "build/r5/src/rtl/fulmar_pass_sequencer.sv",
    "build/r5/src/rtl/fulmar_perf_counters.sv",
    "build/r5/src/rtl/fulmar_pixel_input.sv",
    "build/r5/src/rtl/fulmar_registers.sv",
    "build/r5/src/rtl/fulmar_reset_sync.sv",
    "build/r5/src/rtl/fulmar_scaler_horizontal.sv",
    "build/r5/src/rtl/fulmar_scaler_vertical.sv",
    "build/r5/src/rtl/fulmar_select_port.sv",
    "build/r5/src/rtl/fulmar_sram.sv",
    "build/r5/src/rtl/fulmar_stump_unit.sv",
    "build/r5/src/rtl/fulmar_weight_store.sv",
    "build/r5/src/rtl/fulmar_window_array.sv",
    "build/r5/src/rtl/fulmar_window_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "clk_cfg",
      "period_ns": 17.392,
      "target_ns": 17.392
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fulmar_tb",
    "files": [
      "build/r5/src/tb/fulmar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=pyramid",
      "+test=passes",
      "+test=late0",
      "+test=random +seed=1",
      "+test=stream",
      "+test=access",
      "+test=illegal",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=reset_race"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fulmar_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/fulmar.sdc"
    ]
  },
  "goal": {
    "figure": "bench_window_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
