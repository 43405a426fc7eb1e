{
  "top": "ulladulla",
  "files": [
    "build/reset_check/src/rtl/ulladulla_pkg.sv",
    "build/reset_check/src/rtl/accumulator.sv",
    "build/reset_check/src/rtl/bank_controller.sv",
    "build/reset_check/src/rtl/bank_memory.sv",
    "build/reset_check/src/rtl/booth_array.sv",
    "build/reset_check/src/rtl/booth_row.sv",
    "build/reset_check/src/rtl/carry_registers.sv",
    "build/reset_check/src/rtl/carry_save_level.sv",
    "build/reset_check/src/rtl/clock_gate.sv",
    "build/reset_check/src/rtl/issue_decoder.sv",
    "build/reset_check/src/rtl/prefix_adder.sv",
    "build/reset_check/src/rtl/reset_pipeline.sv",
    "build/reset_check/src/rtl/residue_check.sv",
    "build/reset_check/src/rtl/residue_tree.sv",
    "build/reset_check/src/rtl/ulladulla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0666,
      "target_ns": 1.0666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulladulla_tb",
    "files": [
      "build/reset_check/src/tb/ulladulla_model.sv",
      "build/reset_check/src/tb/ulladulla_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=dependent",
      "+test=latency",
      "+test=workload",
      "+test=hazards",
      "+test=config",
      "+test=errors",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ulladulla_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_modmul_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
