{
  "top": "osd_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/part/*.sv",
    "rtl/top/*.sv"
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
    "top": "osd_top_tb",
    "files": [
      "tb/osd_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=skewed +then=lattice_workload",
      "+test=chain_reach +then=earlier_claim",
      "+test=window_order +then=probe_sides",
      "+test=label_reuse",
      "+test=config_limits",
      "+test=touching +then=touching_gaps",
      "+test=scan_shift +then=shift_tables",
      "+test=reset_alone +then=reset_mid +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=random +then=backpressure +seed=5",
      "+test=hold_fill",
      "+test=config_reset +then=reset_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/osd_model.py",
  "macros": [
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "osd_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/osd_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_clusters_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
