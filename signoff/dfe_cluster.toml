include = "signoff/dfe_cluster.limits.toml"
design = "designs/dfe_cluster.json"

[files]
synth = "build/dfe_cluster/synth/dfe_cluster.v"
def = "build/dfe_cluster/final/dfe_cluster.def"
gds = "build/dfe_cluster/final/dfe_cluster.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dfe_cluster.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dfe_cluster.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
