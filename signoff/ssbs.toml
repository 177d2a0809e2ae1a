include = "signoff/ssbs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ssbs/1_synth.v"
odb = "build/ssbs/final.odb"
gds = "build/ssbs/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssbs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssbs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latches are stitched after global placement"
