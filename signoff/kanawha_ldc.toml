# Kanawha-LDC sign-off configuration

include = "signoff/kanawha_ldc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/kanawha_ldc/synth.v"
odb = "build/flow/kanawha_ldc/final.odb"
gds = "build/flow/kanawha_ldc/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/kanawha_ldc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kanawha_ldc.shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis; the RTL ties scan_out to 0"
