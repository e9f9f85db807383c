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

# PORTS WITHOUT LOGIC
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[10]", "m_axis_tdata[11]", "m_axis_tdata[12]", "m_axis_tdata[13]", "m_axis_tdata[14]",
         "m_axis_tdata[15]", "axil_bresp[0]", "axil_rresp[0]"]
reason = "the interface drives the upper six bits of the 16-bit output TDATA low under the 10-bit Bayer sample, and answers OKAY or SLVERR, whose low bit is always 0"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[10]", "s_axis_tdata[11]", "s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]",
         "s_axis_tdata[15]", "axil_wdata[30]", "axil_wdata[31]"]
reason = "the input TDATA carries a 10-bit raw sample in its low bits, and no register has a field in WDATA bits 31:30"

# HOLD MARGIN
# The block keeps 6 ps of hold slack at every corner and mode, extracted, in the block alone: flat timing at a top can
# read hold inside a block 4 to 6 ps worse than the block alone (sign-off manual, closing notes, section on the kit at
# 20,000 cells and more), and the chip carries two instances. The project's goal, not a locked limit.
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# ECO
# Release 1.1 changes only the ECO stage: the final layout is judged against the routed database before it. Cells
# may be added (buffers) and swapped to like pins, but no cell of the routed database moves or goes, and the pins and
# outline stay as they were.
[frozen]
start = "$flow/route.odb"
keep = ["placement", "pins", "outline", "logic"]
reason = "the ECO stage adds hold buffers to the signed-off routed database: its first pass routes the block again, its second routes only the nets of its own edits"
