{
  "top": "osd_part",
  "files": [
    "rtl/common/*.sv",
    "build/eco_rtl/rtl/part/*.sv"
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
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "osd_part_tb",
    "files": [
      "tb/osd_part_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/part"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=random",
      "+test=forwarding",
      "+test=back_to_back",
      "+test=slot_reuse",
      "+test=inconsistent",
      "+test=random +case=ties",
      "+test=ret_throttle +seed=2",
      "+test=reset_mid +seed=4",
      "+test=reset_mid +seed=10",
      "+test=reset_alone +verilator+rand+reset+2 +verilator+seed+7",
      "+test=reset_alone +verilator+rand+reset+2 +verilator+seed+8",
      "+test=reset_mid +seed=5 +verilator+rand+reset+2 +verilator+seed+5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/osd_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/osd_part_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
