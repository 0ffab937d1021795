{
  "top": "ilm_engine",
  "files": [
    "build/eco/reserved_labels/rtl/ilm_pkg.sv",
    "build/eco/reserved_labels/rtl/ilm_clock_gate.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_hash.sv",
    "build/eco/reserved_labels/rtl/ilm_bucket_sram.sv",
    "build/eco/reserved_labels/rtl/ilm_bucket_way.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_issue.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_stash.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_staging.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_select.sv",
    "build/eco/reserved_labels/rtl/ilm_engine_resolve.sv",
    "build/eco/reserved_labels/rtl/ilm_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ilm_tb",
    "files": [
      "build/eco/reserved_labels/rtl/ilm_sync.sv",
      "build/eco/reserved_labels/rtl/ilm_reset_sync.sv",
      "build/eco/reserved_labels/rtl/ilm_ingress.sv",
      "build/eco/reserved_labels/rtl/ilm_slot.sv",
      "build/eco/reserved_labels/rtl/ilm_alloc.sv",
      "build/eco/reserved_labels/rtl/ilm_nexthop_bank.sv",
      "build/eco/reserved_labels/rtl/ilm_nexthop.sv",
      "build/eco/reserved_labels/rtl/ilm_egress.sv",
      "build/eco/reserved_labels/rtl/ilm_reg_front.sv",
      "build/eco/reserved_labels/rtl/ilm_reg_core.sv",
      "build/eco/reserved_labels/rtl/ilm_engine_stage.sv",
      "build/eco/reserved_labels/rtl/ilm_top.sv",
      "build/eco/reserved_labels/tb/ilm_tb_pkg.sv",
      "build/eco/reserved_labels/tb/ilm_tb.sv"
    ],
    "instance": "dut.u_engine0",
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
  "spec": "doc/plan.rst",
  "model": "model/ilm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ilm_engine.func.sdc"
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
