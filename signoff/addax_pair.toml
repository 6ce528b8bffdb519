include = "signoff/addax_pair.limits.toml"
design = "designs/addax_pair.json"
patience = 3

[files]
synth = "build/addax_pair/synth/synth.v"
def = "build/addax_pair/pnr/final.def"
gds = "build/addax_pair/pnr/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "addax_mep"
lef = "build/addax_mep/views/addax_mep.lef"
gds = "build/addax_mep/pnr/final.gds"
lib = { slow = "build/addax_mep/views/addax_mep_slow.lib", typical = "build/addax_mep/views/addax_mep_typ.lib", fast = "build/addax_mep/views/addax_mep_fast.lib" }
report = "build/signoff/addax_mep/report.json"

[[mode]]
name = "func"
sdc = ["constraints/addax_pair.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/addax_pair.sdc"]

# the pair's ports have no locked budgets; these follow its constraints
[[timing.port]]
name = "*"
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# resets into the copies, whose synchronizers the macro's own crossings check judges
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["west_rst_n"]
to = ["u_west.rst_n"]
reason = "the west copy's core reset, asserted asynchronously and released through the copy's own synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["east_rst_n"]
to = ["u_east.rst_n"]
reason = "the east copy's core reset, asserted asynchronously and released through the copy's own synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["axi_rst_n"]
to = ["u_east.axi_rst_n", "u_west.axi_rst_n"]
reason = "the register reset of both copies, asserted asynchronously and released through each copy's own synchronizer"

[[coverage.exclude]]
module = "mep_capture"
text = ["if (keep_0) begin", "end else if (keep_1) begin", "if (!keep_0 && keep_1) begin", "end else if (!keep_0) begin", "if (!(keep_0 && keep_1)) begin"]
reason = "at 57 lanes the window feed of a pass starts 14 or 71 + 57 k symbols after its reference, never a multiple of six, so the two reads never share a bank and a capture write always finds a free port and never waits in the buffer"
