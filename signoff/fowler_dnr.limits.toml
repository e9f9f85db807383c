kind = "block"
kit = "asap7"
cells = 100000                     # twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram7_128x64 = 1.0
fakeram_256x64 = 1.0
fakeram7_256x32 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.94118                # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.88236                # 531.25 MHz, clk divided by two
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.028]

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["s_axis_*"]                # input stream, west edge
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["m_axis_*"]                # output stream, east edge
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["axil_*", "irq"]           # AXI4-Lite and interrupt on ctrl_clk, north edge
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]                       # clocks, resets and scan ports
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
[[goal]]
figure = "input_pixels_per_cycle"  # workload run, back-to-back frames, output ready held high
value = "bench_input_pixels / bench_input_cycles"
min = 1.0

# OUTLINE, FIXED AT RTL FREEZE
[[goal]]
figure = "die_area_um2"            # 223.452 x 148.770 um: 54% utilisation at 1.5:1 from the frozen RTL
min = 33240
max = 33250
