include = "signoff/ilm_engine.limits.toml"
design = "designs/ilm_engine.json"

[files]
synth = "build/ilm_engine/1_synth.v"
def = "build/ilm_engine/final.def"
gds = "build/ilm_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilm_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilm_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the engine is tested where it stands, by the top's testbench, which
# simulates the next-hop memories too
[[macro]]
name = "fakeram_256x64"

# port budgets from the top's timing, derived in the plan
[[timing.port]]
name = ["rst_n", "req_valid", "req_slot", "req_labels", "req_bottom", "req_context", "tbl_valid", "tbl_write", "tbl_stash", "tbl_way", "tbl_bucket", "tbl_entry", "tbl_wdata"]
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["ready", "req_ready", "tbl_done", "res_valid", "res_read", "res_slot", "res_data"]
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["*"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

# the specification counts each 256x128 SRAM at 3.5 mW at full read rate
# for IR; the kit's view gives 2.98 to 3.02 mW in the workload, so 0.52 mW
# is added to each
[power]
macro_mw.fakeram_256x128 = 0.52

# goals of release 2.0 (ILM lookup block plan, Spare cells and decap):
# setup at SS at least +100 ps, as release 1.2 had, and hold at FF at
# least 0
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

# the committed abstract and timing views, as the top and the chip read them
[[rebuilt]]
committed = "views/ilm_engine/ilm_engine.lef"
built = "build/ilm_engine/ilm_engine.lef"

[[rebuilt]]
committed = "views/ilm_engine/ilm_engine_*.lib"
built = "build/ilm_engine/ilm_engine_*.lib"
