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

# the traffic class [11:9] and TTL [7:0] of each of the four label stack
# entries, by bit, so that any other descriptor bit left unread fails
[[allow]]
what = "unread_input"
names = [
  "desc0_data[0]", "desc0_data[1]", "desc0_data[2]", "desc0_data[3]", "desc0_data[4]", "desc0_data[5]", "desc0_data[6]", "desc0_data[7]", "desc0_data[9]", "desc0_data[10]", "desc0_data[11]",
  "desc0_data[32]", "desc0_data[33]", "desc0_data[34]", "desc0_data[35]", "desc0_data[36]", "desc0_data[37]", "desc0_data[38]", "desc0_data[39]", "desc0_data[41]", "desc0_data[42]", "desc0_data[43]",
  "desc0_data[64]", "desc0_data[65]", "desc0_data[66]", "desc0_data[67]", "desc0_data[68]", "desc0_data[69]", "desc0_data[70]", "desc0_data[71]", "desc0_data[73]", "desc0_data[74]", "desc0_data[75]",
  "desc0_data[96]", "desc0_data[97]", "desc0_data[98]", "desc0_data[99]", "desc0_data[100]", "desc0_data[101]", "desc0_data[102]", "desc0_data[103]", "desc0_data[105]", "desc0_data[106]", "desc0_data[107]",
  "desc1_data[0]", "desc1_data[1]", "desc1_data[2]", "desc1_data[3]", "desc1_data[4]", "desc1_data[5]", "desc1_data[6]", "desc1_data[7]", "desc1_data[9]", "desc1_data[10]", "desc1_data[11]",
  "desc1_data[32]", "desc1_data[33]", "desc1_data[34]", "desc1_data[35]", "desc1_data[36]", "desc1_data[37]", "desc1_data[38]", "desc1_data[39]", "desc1_data[41]", "desc1_data[42]", "desc1_data[43]",
  "desc1_data[64]", "desc1_data[65]", "desc1_data[66]", "desc1_data[67]", "desc1_data[68]", "desc1_data[69]", "desc1_data[70]", "desc1_data[71]", "desc1_data[73]", "desc1_data[74]", "desc1_data[75]",
  "desc1_data[96]", "desc1_data[97]", "desc1_data[98]", "desc1_data[99]", "desc1_data[100]", "desc1_data[101]", "desc1_data[102]", "desc1_data[103]", "desc1_data[105]", "desc1_data[106]", "desc1_data[107]",
  "desc2_data[0]", "desc2_data[1]", "desc2_data[2]", "desc2_data[3]", "desc2_data[4]", "desc2_data[5]", "desc2_data[6]", "desc2_data[7]", "desc2_data[9]", "desc2_data[10]", "desc2_data[11]",
  "desc2_data[32]", "desc2_data[33]", "desc2_data[34]", "desc2_data[35]", "desc2_data[36]", "desc2_data[37]", "desc2_data[38]", "desc2_data[39]", "desc2_data[41]", "desc2_data[42]", "desc2_data[43]",
  "desc2_data[64]", "desc2_data[65]", "desc2_data[66]", "desc2_data[67]", "desc2_data[68]", "desc2_data[69]", "desc2_data[70]", "desc2_data[71]", "desc2_data[73]", "desc2_data[74]", "desc2_data[75]",
  "desc2_data[96]", "desc2_data[97]", "desc2_data[98]", "desc2_data[99]", "desc2_data[100]", "desc2_data[101]", "desc2_data[102]", "desc2_data[103]", "desc2_data[105]", "desc2_data[106]", "desc2_data[107]",
  "desc3_data[0]", "desc3_data[1]", "desc3_data[2]", "desc3_data[3]", "desc3_data[4]", "desc3_data[5]", "desc3_data[6]", "desc3_data[7]", "desc3_data[9]", "desc3_data[10]", "desc3_data[11]",
  "desc3_data[32]", "desc3_data[33]", "desc3_data[34]", "desc3_data[35]", "desc3_data[36]", "desc3_data[37]", "desc3_data[38]", "desc3_data[39]", "desc3_data[41]", "desc3_data[42]", "desc3_data[43]",
  "desc3_data[64]", "desc3_data[65]", "desc3_data[66]", "desc3_data[67]", "desc3_data[68]", "desc3_data[69]", "desc3_data[70]", "desc3_data[71]", "desc3_data[73]", "desc3_data[74]", "desc3_data[75]",
  "desc3_data[96]", "desc3_data[97]", "desc3_data[98]", "desc3_data[99]", "desc3_data[100]", "desc3_data[101]", "desc3_data[102]", "desc3_data[103]", "desc3_data[105]", "desc3_data[106]", "desc3_data[107]"
]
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
