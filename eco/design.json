{
  "top": "fkh",
  "files": [
    "build/eco/rtl/fkh_pkg.sv",
    "build/eco/rtl/fkh_sync.sv",
    "build/eco/rtl/fkh_clock_gate.sv",
    "build/eco/rtl/fkh_bank_sram.sv",
    "build/eco/rtl/fkh_key_sram.sv",
    "build/eco/rtl/fkh_ingress.sv",
    "build/eco/rtl/fkh_gather.sv",
    "build/eco/rtl/fkh_normalize.sv",
    "build/eco/rtl/fkh_toeplitz.sv",
    "build/eco/rtl/fkh_config.sv",
    "build/eco/rtl/fkh_dispatch.sv",
    "build/eco/rtl/fkh_bank.sv",
    "build/eco/rtl/fkh_reorder.sv",
    "build/eco/rtl/fkh.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fkh_tb",
    "files": [
      "tb/fkh_model_pkg.sv",
      "tb/fkh_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=single_flow",
      "+test=latency",
      "+test=config",
      "+test=gather",
      "+test=hazard",
      "+test=backpressure",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fkh_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fkh_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_random_flow_keys_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
