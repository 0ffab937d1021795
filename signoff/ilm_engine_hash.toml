include = "signoff/ilm_engine.limits.toml"
design = "designs/ilm_engine_hash.json"

[files]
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

# the way-hash ECO of release 1.2 on the routed engine of release 1.1,
# before fill, which adds its cells after the ECO. the listed cells formed
# the old hash cones, fed nothing else, and are removed by the ECO stage
# (build/eco/ilm_engine/cones.tcl lists them as the cone script found them)
[frozen]
start = "build/ilm_engine/9_drt.def"
keep = ["ports", "placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "_08571_", "_08576_", "_08579_", "_08582_", "_08583_", "_08586_", "_08587_", "_08590_",
  "_08591_", "_08593_", "_08594_", "_08600_", "_08602_", "_08603_", "_08606_", "_08609_",
  "_08610_", "_08611_", "_08614_", "_08615_", "_08618_", "_08620_", "_08621_", "_08622_",
  "_08625_", "_08626_", "_08629_", "_08631_", "_08632_", "_08633_", "_08636_", "_08637_",
  "_08642_", "_08645_", "_08649_", "_08651_", "_08653_", "_08654_", "_08913_", "_08914_",
  "_08915_", "_08916_", "_08917_", "_08918_", "_08919_", "_08920_", "_08922_", "_08923_",
  "_08924_", "_08925_", "_08926_", "_08927_", "_08928_", "_08929_", "_08930_", "_08931_",
  "_08932_", "_08936_", "_08937_", "_08938_", "_08939_", "_08940_", "_08941_", "_08942_",
  "_08943_", "_08944_", "_08945_", "_08946_", "_08947_", "_08948_", "_08949_", "_08950_",
  "_08951_", "_08954_", "_08955_", "_08956_", "_08957_", "_08958_", "_08959_", "_08960_",
  "_08961_", "rebuffer1030", "rebuffer1031", "rebuffer1032", "rebuffer1033", "rebuffer1034", "rebuffer1038", "rebuffer1045",
  "rebuffer1046", "rebuffer1047", "rebuffer1048", "rebuffer1050", "rebuffer443", "rebuffer477", "rebuffer481", "rebuffer506",
  "rebuffer819", "remap2438", "remap2441", "remap2446", "remap2447", "remap2448", "remap2458", "remap2476",
  "remap2578", "remap2595",
]
reason = "the ECO replaces the four way hashes; the cells of the old hash cones are the only ones removed, and no other cell of release 1.1 moves"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.100

# the abstract is unchanged by the ECO; the timing views are release 1.2's
[[rebuilt]]
committed = "views/ilm_engine/ilm_engine.lef"
built = "build/eco/ilm_engine/ilm_engine.lef"

[[rebuilt]]
committed = "views/ilm_engine_hash/ilm_engine_*.lib"
built = "build/eco/ilm_engine/ilm_engine_*.lib"
