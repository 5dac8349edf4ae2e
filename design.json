{
  "top": "agartala_tmr",
  "files": [
    "rtl/tmr_pkg.sv",
    "rtl/tmr_reset_sync.sv",
    "rtl/tmr_clock_gate.sv",
    "rtl/tmr_sram_64x256.sv",
    "rtl/tmr_regfile_128x64.sv",
    "rtl/tmr_command.sv",
    "rtl/tmr_writer.sv",
    "rtl/tmr_template.sv",
    "rtl/tmr_along_filter.sv",
    "rtl/tmr_across_filter.sv",
    "rtl/tmr_front_end.sv",
    "rtl/tmr_sad.sv",
    "rtl/tmr_round_offset.sv",
    "rtl/tmr_round_planner.sv",
    "rtl/tmr_list_search.sv",
    "rtl/tmr_sequencer.sv",
    "rtl/tmr_result.sv",
    "rtl/agartala_tmr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.842,
      "target_ns": 0.842
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "agartala_tmr_tb",
    "files": [
      "tb/agartala_tmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=sizes",
      "+test=vectors",
      "+test=bands",
      "+test=backpressure",
      "+test=points",
      "+test=saturation",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=mixed",
      "+test=capture",
      "+test=idle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tmr_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
