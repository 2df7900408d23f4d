{
  "top": "vieste_bf",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "vieste_bf_tb",
    "files": [
      "tb/sram/*.sv",
      "tb/vieste_bf_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=weights",
      "+test=apply",
      "+test=subbands",
      "+test=framing",
      "+test=arith",
      "+test=core_reset +seed=3",
      "+test=cfg_reset",
      "+test=both_resets +seed=7",
      "+test=selection",
      "+test=pauses"
    ],
    "data": [
      "tests/cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vbf_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "vbf_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vieste_bf/config.mk",
    "sdc": [
      "flow/vieste_bf/vieste_bf.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subcarrier_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
