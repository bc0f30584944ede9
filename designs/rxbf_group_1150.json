{
  "top": "rxbf_group",
  "files": [
    "build/grade_src/rtl/group/*.v"
  ],
  "inc": [
    "build/grade_src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "bench": {
    "top": "rxbf_tb",
    "files": [
      "build/grade_src/rtl/lib/*.v",
      "build/grade_src/rtl/top/*.v",
      "build/grade_src/tb/rxbf_tb.sv"
    ],
    "inc": [
      "build/grade_src/rtl"
    ],
    "data": [
      "build/grade_src/tests/cases"
    ],
    "timescale": "1ns/100fs",
    "instance": "dut.u_group0",
    "plusargs": [
      "+test=virus",
      "+test=virus_swing",
      "+test=traffic +seed=1",
      "+test=traffic +seed=2",
      "+test=backpressure",
      "+test=commands",
      "+test=reset_core",
      "+test=reset_seq",
      "+test=delays",
      "+test=overflow",
      "+test=first_line"
    ]
  },
  "spec": "build/grade_src/doc/specification.rst",
  "model": "build/grade_src/model/rxbf_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/rxbf_group_1150_func.sdc"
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
