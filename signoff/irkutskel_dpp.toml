# Irkutskel-DPP sign-off configuration
include = "signoff/irkutskel_dpp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/irkutskel_dpp.v"
def = "build/flow/route/final.def"
gds = "build/flow/route/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/tap.sdc"]

# Scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the registers after the floorplan and the chains are stitched after global placement"

[power]
mode = "func"
