rtl/ilm_clock_gate.sv
rtl/ilm_engine_hash.sv
rtl/ilm_bucket_sram.sv
rtl/ilm_bucket_way.sv
rtl/ilm_engine_issue.sv
rtl/ilm_engine_stash.sv
rtl/ilm_engine_staging.sv
rtl/ilm_engine_select.sv
rtl/ilm_engine_resolve.sv
rtl/ilm_engine.sv
tests/xcheck/ilm_xcheck_engine_tb.sv
