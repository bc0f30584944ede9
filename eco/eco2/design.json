{
  "top": "rxbf_top",
  "files": [
    "build/eco2/src/rtl/lib/*.v",
    "build/eco2/src/rtl/group/*.v",
    "build/eco2/src/rtl/top/*.v"
  ],
  "inc": [
    "build/eco2/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869,
      "target_ns": 0.869
    },
    {
      "port": "clk_seq",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_seq_n",
      "active": "low",
      "sync": false
    }
  ],
  "macros": [
    "rxbf_group",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "build/eco2/src/tb/rxbf_tb.sv"
    ],
    "inc": [
      "build/eco2/src/rtl"
    ],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "timescale": "1ns/100fs",
    "plusargs": [
      "+test=virus",
      "+test=virus_swing",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=backpressure",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_seq",
      "+test=reset_seq_full",
      "+test=delays",
      "+test=overflow",
      "+test=first_line"
    ]
  },
  "spec": "build/eco2/src/doc/specification.rst",
  "model": "build/eco2/src/model/rxbf_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/rxbf_top_1150_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beam_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
