include = "signoff/ibc_top.limits.toml"
design = "design.json"

[files]
synth = "build/top-synth/ibc_top.v"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ibc_top.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ibc_top.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and are stitched after global placement"
