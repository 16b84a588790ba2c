{
  "top": "view_renderer",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x256.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x128.sv",
    "rtl/async_fifo.sv",
    "rtl/input_stage.sv",
    "rtl/event_sync.sv",
    "rtl/gray_count_sync.sv",
    "rtl/settings_transfer.sv",
    "rtl/register_port.sv",
    "rtl/row_sequencer.sv",
    "rtl/depth_arbiter.sv",
    "rtl/lane_word_assembler.sv",
    "rtl/view_lane.sv",
    "rtl/view_map.sv",
    "rtl/disparity_select.sv",
    "rtl/bilinear_tap.sv",
    "rtl/gather.sv",
    "rtl/panel_output.sv",
    "rtl/view_renderer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.962,
      "target_ns": 0.962
    },
    {
      "port": "video_clk",
      "period_ns": 6.734,
      "target_ns": 6.734
    },
    {
      "port": "reg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "video_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "view_renderer_tb",
    "files": [
      "tb/view_renderer_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=stall",
      "+test=reset_core",
      "+test=reset_video",
      "+test=reset_reg",
      "+test=registers",
      "+test=extremes",
      "+test=sign_change",
      "+test=flat_ends",
      "+test=line_lengths",
      "+test=short_frame"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/view_renderer_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/view_renderer_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "VLSI Implementation of Barrel Distortion Correction in Endoscopic Images based on Least Squares Estimation"
    ]
  }
}
