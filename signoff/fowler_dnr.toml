include = "signoff/fowler_dnr.limits.toml"
design = "design.json"
# About 90,000 cells and seven macros: every tool gets three times its usual time.
patience = 3

[vars]
flow = "build/flow"                # -D flow=FOLDER judges another build of the same flow

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/fowler_dnr.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fowler_dnr.sdc"]

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the 16 chains are inserted in the layout; the RTL carries the scan ports with scan_out tied low"
