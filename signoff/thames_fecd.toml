include = "signoff/thames_fecd.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/thames_fecd.sdc"]
vars = { FECD_MODE = "shift" }

[files]
synth = "build/flow/synth-e2/thames_fecd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flip-flops are swapped in and stitched into chains after placement, and scan_out reads 0 outside test mode"

[[macro]]
name = "fakeram_256x64"
