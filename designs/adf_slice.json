{
  "top": "adf_slice",
  "files": [
    "rtl/adf_pkg.sv",
    "rtl/adf_clock_gate.sv",
    "rtl/adf_sram_256x64.sv",
    "rtl/adf_sram_256x128.sv",
    "rtl/adf_secded_enc.sv",
    "rtl/adf_secded_dec.sv",
    "rtl/adf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "adf_slice_tb",
    "files": [
      "tb/adf_tb_pkg.sv",
      "tb/adf_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=ops",
      "+test=ecc",
      "+test=walk",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/adf_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/adf_slice/config.mk",
    "sdc": [
      "constraints/adf_slice.func.sdc"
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
