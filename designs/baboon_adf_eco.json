{
  "top": "baboon_adf",
  "files": [
    "build/eco/src/rtl/adf_pkg.sv",
    "build/eco/src/rtl/adf_clock_gate.sv",
    "build/eco/src/rtl/adf_sync.sv",
    "build/eco/src/rtl/adf_sram_256x64.sv",
    "build/eco/src/rtl/adf_sram_256x128.sv",
    "build/eco/src/rtl/adf_secded_enc.sv",
    "build/eco/src/rtl/adf_secded_dec.sv",
    "build/eco/src/rtl/adf_slice.sv",
    "build/eco/src/rtl/adf_ingress.sv",
    "build/eco/src/rtl/adf_issue.sv",
    "build/eco/src/rtl/adf_dispatch.sv",
    "build/eco/src/rtl/adf_rob.sv",
    "build/eco/src/rtl/adf_maint.sv",
    "build/eco/src/rtl/adf_regport.sv",
    "build/eco/src/rtl/baboon_adf.sv"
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
      "build/eco/src/tb/adf_tb_pkg.sv",
      "build/eco/src/tb/baboon_adf_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=grant_seq +trace_dir=build/eco/src/tests/cases",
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
  "model": "build/eco/src/model/adf_model.py",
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
