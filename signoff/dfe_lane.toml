include = "signoff/dfe_lane.limits.toml"
design = "designs/dfe_lane.json"

[files]
synth = "build/dfe_lane/synth/dfe_lane.v"
def = "build/dfe_lane/final/dfe_lane.def"
gds = "build/dfe_lane/final/dfe_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfe_lane.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_lane.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the scan chain is stitched after global placement"
