{
  "top": "ulladulla",
  "files": [
    "rtl/ulladulla_pkg.sv",
    "rtl/accumulator.sv",
    "rtl/bank_controller.sv",
    "rtl/bank_memory.sv",
    "rtl/booth_array.sv",
    "rtl/booth_row.sv",
    "rtl/carry_registers.sv",
    "rtl/carry_save_level.sv",
    "rtl/clock_gate.sv",
    "rtl/issue_decoder.sv",
    "rtl/prefix_adder.sv",
    "rtl/reset_pipeline.sv",
    "rtl/residue_check.sv",
    "rtl/residue_tree.sv",
    "rtl/ulladulla.sv"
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
      "tb/ulladulla_model.sv",
      "tb/ulladulla_tb.sv"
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
