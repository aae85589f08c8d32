# Sesia-FCP, the specification's limits for the first functional ECO of the flat block,
# the same as the block's own

kind = "block"
kit = "asap7"

# Ceiling on synthesised cells: about 50,000 placed cells are planned
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power counted on top of the workload's
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeram7_256x34 = 1.0
macro_mw.fakeram7_256x32 = 1.0

# Functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

# Scan shift
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.150]

# West edge: ingress link and credit return on clk_half
[[timing.port]]
name = ["noc_*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]

# East edge: egress to the abutting MAC on clk_core
[[timing.port]]
name = ["mac_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# North edge: AXI4-Lite on clk_half
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# North edge: chip time base on clk_qtr
[[timing.port]]
name = ["time_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every other port: 40% of its clock, one driver and load for all
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Shift: every port against scan_clk
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Line rate both ways and slot latency, from the testbench
[[goal]]
figure = "bench_ingress_gbps"
min = 204.8

[[goal]]
figure = "bench_egress_gbps"
min = 204.8

[[goal]]
figure = "bench_max_slot_latency_cycles"
max = 12

# Frozen outline: die 117.72 x 235.44 um, the 54% starting utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
min = 27715
max = 27717
