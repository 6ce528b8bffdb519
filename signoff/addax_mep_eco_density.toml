include = "signoff/addax_mep.limits.toml"
design = "designs/addax_mep_eco.json"
patience = 3

[files]
synth = "build/addax_mep_eco/synth/synth.v"
def = "build/addax_mep_eco/pnr/final.def"
gds = "build/addax_mep_eco/pnr/final.gds"

# the kit's density rules on the stream with its fill
[decks]
density = true

# Release 2.1 is a metal-only ECO on the routed layout of release 2.0: the
# same cells in the same places, fill and decaps too, and every wire and via
# from Via3 up as it was, so only Metal1 to Metal3, Via1 and Via2 change.
[frozen]
start = "build/addax_mep/pnr/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1"]
except = ["spare_12_6_flop"]
reason = "release 2.1 adds STATUS bit 3 (PPS_SEEN) on spare cells of release 2.0; the spare flip-flop spare_12_6_flop becomes the PPS_SEEN register, and its clock pin joins the ungated leaf clknet_leaf_549_clk, the one change to the clock tree"

# targets of the ECO, from its edit list: no cell changes, and 18 nets touched
# (8 new, 9 with other pins, among them the spare group's two tie-low nets,
# and the group's tie-high net, which loses every load and goes)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 18

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/addax_mep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/addax_mep.sdc", "constraints/addax_mep_pps.sdc"]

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
from = ["u_axi_reset.synced", "u_rst_control.released"]
reason = "each domain's reset enters the other domain only through a two-flop synchronizer, where it acts as a synchronous clear, and the core side's comes from the control band's distribution register"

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
