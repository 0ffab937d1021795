include = "signoff/ilm_top.limits.toml"
design = "design.json"

[files]
synth = "build/ilm_top/1_synth.v"
def = "build/ilm_top/final.def"
gds = "build/ilm_top/final.gds"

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
lef = "build/ilm_engine/ilm_engine.lef"
gds = "build/ilm_engine/final.gds"
lib = { slow = "build/ilm_engine/ilm_engine_SS.lib", typical = "build/ilm_engine/ilm_engine_TT.lib", fast = "build/ilm_engine/ilm_engine_FF.lib" }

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

# goals of release 2.0 (ILM lookup block plan, Spare cells and decap):
# setup at SS within 10 ps of release 1.2 (+53.7 ps), hold at FF at least
# 0, and the power at the sustained workload within 2% of release 1.2's
# 175.0 mW
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0437

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0

[[goal]]
figure = "power_mw"
min = 171.5
max = 178.5

# the committed abstract and timing views, as the top and the chip read them
[[rebuilt]]
committed = "views/ilm_top/ilm_top.lef"
built = "build/ilm_top/ilm_top.lef"

[[rebuilt]]
committed = "views/ilm_top/ilm_top_*.lib"
built = "build/ilm_top/ilm_top_*.lib"
