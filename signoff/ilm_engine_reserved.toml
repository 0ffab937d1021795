include = "signoff/ilm_engine.limits.toml"
design = "designs/ilm_engine_reserved.json"

[files]
# the patched engine resynthesized is the reference of the equivalence
synth = "build/eco/ilm_engine/1_synth.v"
def = "build/eco/ilm_engine/final.def"
gds = "build/eco/ilm_engine/final.gds"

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

# release 2.1 (ILM lookup block plan, Release 2.1: reserved labels in
# context 0): a metal-only ECO of release 2.0's final engine, filled and with
# decap, that only rewires spare cells. every cell keeps its master and
# place, and the layers above M4 keep their shapes
[frozen]
start = "build/ilm_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M5", "M6", "V4", "V5"]

# goals of release 2.1: setup at SS at least +100 ps and hold at FF at
# least 0, as release 2.0 had, and no cell added, removed, moved or resized
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the abstract is release 2.0's; the timing views are built again, since
# the input arcs of req_labels and req_context change, and committed as the
# ECO's
[[rebuilt]]
committed = "views/ilm_engine/ilm_engine.lef"
built = "build/eco/ilm_engine/ilm_engine.lef"

[[rebuilt]]
committed = "views/ilm_engine_reserved/ilm_engine_*.lib"
built = "build/eco/ilm_engine/ilm_engine_*.lib"
