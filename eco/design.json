{
  "top": "agartala_tmr",
  "files": [
    "build/eco1/rtl/tmr_pkg.sv",
    "build/eco1/rtl/tmr_reset_sync.sv",
    "build/eco1/rtl/tmr_clock_gate.sv",
    "build/eco1/rtl/tmr_sram_64x256.sv",
    "build/eco1/rtl/tmr_regfile_128x64.sv",
    "build/eco1/rtl/tmr_command.sv",
    "build/eco1/rtl/tmr_writer.sv",
    "build/eco1/rtl/tmr_template.sv",
    "build/eco1/rtl/tmr_along_filter.sv",
    "build/eco1/rtl/tmr_across_filter.sv",
    "build/eco1/rtl/tmr_front_end.sv",
    "build/eco1/rtl/tmr_sad.sv",
    "build/eco1/rtl/tmr_round_offset.sv",
    "build/eco1/rtl/tmr_round_planner.sv",
    "build/eco1/rtl/tmr_list_search.sv",
    "build/eco1/rtl/tmr_sequencer.sv",
    "build/eco1/rtl/tmr_result.sv",
    "build/eco1/rtl/agartala_tmr.sv"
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
      "build/eco1/tb/agartala_tmr_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco1/tests/cases"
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
  "model": "build/eco1/model/tmr_model.py",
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
