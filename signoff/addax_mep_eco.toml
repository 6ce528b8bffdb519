include = "signoff/addax_mep.limits.toml"
design = "designs/addax_mep_eco.json"
patience = 3

[files]
synth = "build/addax_mep_eco/synth/synth.v"
def = "build/addax_mep_eco/pnr/final.def"
gds = "build/addax_mep_eco/pnr/final.gds"

# the ECO starts from the routed layout of release 1.0 and keeps its pins,
# outline, placement and clock tree
[frozen]
start = "build/addax_mep/pnr/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_130262_"]
reason = "release 1.1 changes the seconds load by a functional ECO on the routed layout of release 1.0; the one gate of the old next-state logic of u_timebase.load_pending (_130262_) drives nothing after the patch and is removed"

# targets of the ECO, from its patch: the new next-state logic of
# u_timebase.load_pending is four gates and replaces one; nine nets change
# pins (four new, one removed, four with other loads), and the router may
# move a few neighbours to make way
[[goal]]
figure = "cells_added"
max = 4

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 16

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/addax_mep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/addax_mep.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# clocks, resets and scan ports, and every port in shift; the locked entries above bind the rest
[[timing.port]]
name = "*"
input_ns = [0.0, 3.6]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# crossings between clk and axi_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_axi.req", "u_regs.ack"]
reason = "four-phase register handshake: request and acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_axi.req_addr", "u_axi.req_wdata", "u_axi.req_write"]
reason = "request words are set before the request rises and held until the acknowledge returns, so the core samples them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata"]
to = ["u_axi.s_axi_rdata"]
reason = "the response word is set before the acknowledge rises and held until the request falls, so the slave takes it only after the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.synced"]
reason = "core reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["axi_rst_n"]
to = ["u_axi_reset.meta", "u_axi_reset.synced"]
reason = "register reset, asserted asynchronously and released through its own synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_axi_reset.synced", "u_core_reset.synced"]
reason = "each domain's reset enters the other domain only through a two-flop synchronizer, where it acts as a synchronous clear"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wstrb"]
reason = "registers sit at word addresses and ignore byte strobes and protection, as the interface manual states"

[[coverage.exclude]]
module = "mep_capture"
text = ["if (keep_0) begin", "end else if (keep_1) begin", "if (!keep_0 && keep_1) begin", "end else if (!keep_0) begin", "if (!(keep_0 && keep_1)) begin"]
reason = "at 57 lanes the window feed of a pass starts 14 or 71 + 57 k symbols after its reference, never a multiple of six, so the two reads never share a bank and a capture write always finds a free port and never waits in the buffer"
