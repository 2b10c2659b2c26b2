{
  "top": "mcdi",
  "files": [
    "rtl/mcdi_pkg.sv",
    "rtl/mcdi.sv",
    "rtl/mcdi_[!p]*.sv",
    "rtl/kit/sky130/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "fabric_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mcdi_tb",
    "files": [
      "tb/mcdi_tb_ahb_master.sv",
      "tb/mcdi_tb_axi_memory.sv",
      "tb/mcdi_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=motion",
      "+test=film32",
      "+test=film22",
      "+test=size_change",
      "+test=axi_error",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_parity",
      "+test=temporal",
      "+test=workload",
      "+test=registers",
      "+test=restart"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/mcdi_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mcdi_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpixels_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}