rtl/ilm_clock_gate.sv
rtl/ilm_sync.sv
rtl/ilm_reset_sync.sv
rtl/ilm_engine_hash.sv
rtl/ilm_bucket_sram.sv
rtl/ilm_bucket_way.sv
rtl/ilm_engine_issue.sv
rtl/ilm_engine_stash.sv
rtl/ilm_engine_staging.sv
rtl/ilm_engine_select.sv
rtl/ilm_engine_resolve.sv
rtl/ilm_engine.sv
rtl/ilm_ingress.sv
rtl/ilm_slot.sv
rtl/ilm_alloc.sv
rtl/ilm_nexthop_bank.sv
rtl/ilm_nexthop.sv
rtl/ilm_egress.sv
rtl/ilm_reg_front.sv
rtl/ilm_reg_core.sv
rtl/ilm_top.sv
tests/xcheck/ilm_xcheck_tb.sv
