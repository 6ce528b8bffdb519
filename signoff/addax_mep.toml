include = "signoff/addax_mep.limits.toml"
design = "designs/addax_mep.json"
patience = 3

[files]
synth = "build/addax_mep/synth/synth.v"
def = "build/addax_mep/pnr/final.def"
gds = "build/addax_mep/pnr/final.gds"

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
