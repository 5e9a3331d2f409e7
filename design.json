{
  "top": "mvc_top",
  "files": [
    "rtl/mvc_sync.sv",
    "rtl/mvc_reset_sync.sv",
    "rtl/mvc_clock_gate.sv",
    "rtl/mvc_clock_divider.sv",
    "rtl/mvc_sram_1p_512x32.sv",
    "rtl/mvc_sram_1p_256x16.sv",
    "rtl/mvc_sram_2p_512x32.sv",
    "rtl/gated_register.sv",
    "rtl/gated_register_reset.sv",
    "rtl/window_fetch.sv",
    "rtl/motion_detector.sv",
    "rtl/edge_interpolator.sv",
    "rtl/motion_blend.sv",
    "rtl/vertical_scaler.sv",
    "rtl/window_writeback.sv",
    "rtl/window_control.sv",
    "rtl/mvc_window.sv",
    "rtl/mvc_async_fifo.sv",
    "rtl/memory_axi_master.sv",
    "rtl/memory_arbiter.sv",
    "rtl/clock_reset.sv",
    "rtl/control_registers.sv",
    "rtl/config_sequencer.sv",
    "rtl/compositor_fetch.sv",
    "rtl/compositor_blend.sv",
    "rtl/compositor.sv",
    "rtl/video_output.sv",
    "rtl/mvc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "clk_mem",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_vout",
      "period_ns": 13.468,
      "target_ns": 13.468
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_vout_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mvc_top_tb",
    "files": [
      "tb/mvc_tb_pkg.sv",
      "tb/axi_memory_model.sv",
      "tb/axi_lite_host.sv",
      "tb/video_monitor.sv",
      "tb/clock_monitor.sv",
      "tb/mvc_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_cycles",
      "+test=model",
      "+test=drift",
      "+test=stress",
      "+test=reset_core",
      "+test=reset_mem",
      "+test=reset_ctl",
      "+test=reset_vout",
      "+test=reset_min +seed=1",
      "+test=overlap",
      "+test=regmap"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/window.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "mvc_window"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mvc_top/config.mk",
    "sdc": [
      "constraints/mvc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_compose_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}