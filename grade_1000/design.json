{
  "top": "ulladulla",
  "files": [
    "build/grade_1000/src/rtl/ulladulla_pkg.sv",
    "build/grade_1000/src/rtl/accumulator.sv",
    "build/grade_1000/src/rtl/bank_controller.sv",
    "build/grade_1000/src/rtl/bank_memory.sv",
    "build/grade_1000/src/rtl/booth_array.sv",
    "build/grade_1000/src/rtl/booth_row.sv",
    "build/grade_1000/src/rtl/carry_registers.sv",
    "build/grade_1000/src/rtl/carry_save_level.sv",
    "build/grade_1000/src/rtl/clock_gate.sv",
    "build/grade_1000/src/rtl/issue_decoder.sv",
    "build/grade_1000/src/rtl/prefix_adder.sv",
    "build/grade_1000/src/rtl/reset_pipeline.sv",
    "build/grade_1000/src/rtl/residue_check.sv",
    "build/grade_1000/src/rtl/residue_tree.sv",
    "build/grade_1000/src/rtl/ulladulla.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/grade_1000/src/tb/ulladulla_model.sv",
      "build/grade_1000/src/tb/ulladulla_tb.sv"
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
