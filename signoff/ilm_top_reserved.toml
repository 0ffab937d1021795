include = "signoff/ilm_top.limits.toml"
design = "designs/ilm_top_reserved.json"

[files]
synth = "build/ilm_top/1_synth.v"
def = "build/eco/ilm_top/final.def"
gds = "build/eco/ilm_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ilm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ilm_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "ilm_engine"
lef = "build/eco/ilm_engine/ilm_engine.lef"
gds = "build/eco/ilm_engine/final.gds"
lib = { slow = "build/eco/ilm_engine/ilm_engine_SS.lib", typical = "build/eco/ilm_engine/ilm_engine_TT.lib", fast = "build/eco/ilm_engine/ilm_engine_FF.lib" }

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_front.request", "u_reg_core.core_ack", "u_reg_core.core_busy"]
reason = "the request, acknowledge and busy levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.hold_we", "u_reg_front.hold_addr", "u_reg_front.hold_wdata", "u_reg_core.core_rdata"]
reason = "held address, write data and read data, loaded only while the handshake is idle and captured on the synchronized request or acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each raw reset enters the reset synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in scan shift, as in functional mode, each raw reset enters only the first stage of the reset synchronizer of its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["desc0_data", "desc1_data", "desc2_data", "desc3_data"]
reason = "the traffic class and TTL fields of each label stack entry belong to the rewrite stage, and the block reads only the label and the bottom-of-stack bit"

# no [frozen] table: release 2.1 leaves the top's own layout as release
# 2.0 built it (its DEF, netlist and parasitics are release 2.0's files, and
# only the GDS is merged again with the ECO'd engine), and the frozen check
# judges a layout that a fix or an ECO changed against its start (design
# review, row 41)

# goals of release 2.1 (ILM lookup block plan, Release 2.1: reserved labels in
# context 0): setup at SS at least +43.7 ps and hold at FF at least
# 0, as in release 2.0, and power within 2% of release 2.0's 176.2 mW
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0437

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "power_mw"
min = 172.68
max = 179.72

# the top's abstract is release 2.0's; its timing views are written again
# against the ECO'd engine's and committed as the ECO's
[[rebuilt]]
committed = "views/ilm_top/ilm_top.lef"
built = "build/eco/ilm_top/ilm_top.lef"

[[rebuilt]]
committed = "views/ilm_top_reserved/ilm_top_*.lib"
built = "build/eco/ilm_top/ilm_top_*.lib"
