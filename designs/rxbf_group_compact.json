{
  "top": "rxbf_group",
  "files": [
    "build/eco1/src/rtl/group/*.v"
  ],
  "inc": [
    "build/eco1/src/rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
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
      "build/eco1/src/rtl/lib/*.v",
      "build/eco1/src/rtl/top/*.v",
      "build/eco1/src/tb/rxbf_tb.sv"
    ],
    "inc": [
      "build/eco1/src/rtl"
    ],
    "data": [
      "build/eco1/src/tests/cases"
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
  "spec": "build/eco1/src/doc/specification.rst",
  "model": "build/eco1/src/model/rxbf_model.py",
  "platform": "asap7",
  "flow": {
    "config": "flow/common.tcl",
    "sdc": [
      "constraints/rxbf_group_func.sdc"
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
