{
  "top": "baboon_adf",
  "files": [
    "rtl/adf_pkg.sv",
    "rtl/adf_clock_gate.sv",
    "rtl/adf_sync.sv",
    "rtl/adf_sram_256x64.sv",
    "rtl/adf_sram_256x128.sv",
    "rtl/adf_secded_enc.sv",
    "rtl/adf_secded_dec.sv",
    "rtl/adf_slice.sv",
    "rtl/adf_ingress.sv",
    "rtl/adf_issue.sv",
    "rtl/adf_dispatch.sv",
    "rtl/adf_rob.sv",
    "rtl/adf_maint.sv",
    "rtl/adf_regport.sv",
    "rtl/baboon_adf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "baboon_adf_tb",
    "files": [
      "tb/adf_tb_pkg.sv",
      "tb/baboon_adf_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=grant_seq",
      "+test=resets",
      "+test=reset_cycles",
      "+test=teardown",
      "+test=regport",
      "+test=ecc",
      "+test=maint",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adf_model.py",
  "macros": [
    "adf_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/baboon_adf/config.mk",
    "sdc": [
      "constraints/baboon_adf.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
