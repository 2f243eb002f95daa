{
  "top": "ime_top",
  "files": [
    "rtl/ime_clock_gate.sv",
    "rtl/ime_reset_sync.sv",
    "rtl/ime_sram_256x128.sv",
    "rtl/ime_sram_256x64.sv",
    "rtl/ime_stream_in.sv",
    "rtl/ime_stream_align.sv",
    "rtl/ime_cmd_decoder.sv",
    "rtl/ime_cur_buffer.sv",
    "rtl/ime_ref_cache.sv",
    "rtl/ime_row_aligner.sv",
    "rtl/ime_sad_lane.sv",
    "rtl/ime_step_control.sv",
    "rtl/ime_line_buffer.sv",
    "rtl/ime_result_port.sv",
    "rtl/ime_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ime_tb",
    "files": [
      "tb/ime_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=clamp",
      "+test=ties",
      "+test=threshold",
      "+test=column16",
      "+test=stall",
      "+test=rowstart",
      "+test=backpressure",
      "+test=config",
      "+test=partial",
      "+test=reset",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ime_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/ime_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "3-Tier Dynamically Adaptive Power-Aware Motion Estimator for H.264/AVC Video Encoding"
    ]
  }
}
