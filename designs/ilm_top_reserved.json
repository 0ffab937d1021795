{
  "top": "ilm_top",
  "files": [
    "build/eco/reserved_labels/rtl/ilm_pkg.sv",
    "build/eco/reserved_labels/rtl/ilm_clock_gate.sv",
    "build/eco/reserved_labels/rtl/ilm_sync.sv",
    "build/eco/reserved_labels/rtl/ilm_reset_sync.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_hash.sv",
    "build/eco/reserved_labels/rtl/ilm_bucket_sram.sv",
    "build/eco/reserved_labels/rtl/ilm_bucket_way.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_issue.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_stash.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_staging.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_select.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_resolve.sv",
    "build/eco/reserved_labels/rtl/ilm_engine.sv",
    "build/eco/reserved_labels/rtl/ilm_ingress.sv",
    "build/eco/reserved_labels/rtl/ilm_slot.sv",
    "build/eco/reserved_labels/rtl/ilm_alloc.sv",
    "build/eco/reserved_labels/rtl/ilm_nexthop_bank.sv",
    "build/eco/reserved_labels/rtl/ilm_nexthop.sv",
    "build/eco/reserved_labels/rtl/ilm_egress.sv",
    "build/eco/reserved_labels/rtl/ilm_reg_front.sv",
    "build/eco/reserved_labels/rtl/ilm_reg_core.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_stage.sv",
    "build/eco/reserved_labels/rtl/ilm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    "top": "ilm_tb",
    "files": [
      "build/eco/reserved_labels/tb/ilm_tb_pkg.sv",
      "build/eco/reserved_labels/tb/ilm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=single +seed=1",
      "+test=latency +seed=2",
      "+test=multilevel +seed=3",
      "+test=deep +seed=4",
      "+test=stash +seed=5",
      "+test=backpressure +seed=6",
      "+test=nexthop +seed=7",
      "+test=ordering +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_reg +seed=10",
      "+test=reset_both +seed=11",
      "+test=workload +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ilm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "ilm_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "build/eco/reserved_labels/constraints/ilm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_levels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
