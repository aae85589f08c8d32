# First functional ECO on release 1.1: a CTRL.enable fall ends every open packet at the MAC
include = "signoff/sesia_fcp_eco1.limits.toml"
design = "$eco_src/design.json"
patience = 4

[vars]
eco_src = "build/eco/src"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/eco1_final.odb"
gds = "build/eco/flow/eco1_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/sesia_fcp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sesia_fcp_shift.sdc"]

# Buffer and calendar macros, the kit's own views
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "half_rst_n", "qtr_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted at any time; fcp_reset_sync takes both assertion and release through two flops in each pin's own domain"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another; transparent while the launching clock is low, so shift holds across the trees' skew"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every register write is a full 32-bit write, as the interface document specifies, so the strobes are not read"

[[allow]]
what = "unread_input"
names = ["axi_wdata[21]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]"]
reason = "no writable field of the register map lies in write data bits 21 or 24 to 30 (interface document, register map: INJECT holds bits 0 to 20, 22, 23 and 31)"

[[allow]]
what = "constant_output"
names = ["axi_rdata[24]", "axi_rdata[29]", "noc_credit_circuit[6]"]
reason = "no register reads back a 1 in bits 24 or 29 (ID has 0x5EF0 in bits 31 to 16), and circuit numbers stay below 39, so bit 6 of a returned circuit is always 0"

