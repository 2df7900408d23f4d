{
  "top": "vbf_tile",
  "files": [
    "rtl/vbf_clock_gate.sv",
    "rtl/vbf_booth_*.sv",
    "rtl/vbf_csa_*.sv",
    "rtl/vbf_tile*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vieste_bf_tb",
    "files": [
      "rtl/*.sv",
      "tb/sram/*.sv",
      "tb/vieste_bf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tile0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/vbf_tile/config.mk",
    "sdc": [
      "flow/vbf_tile/vbf_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
