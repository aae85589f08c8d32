# First functional ECO on release 1.1: a CTRL.enable fall ends every open packet at the MAC
# The locked limits, the same as the block's own, and the [frozen] table, which
# eco/flow/frozen.py writes from the patch stage's lists (make eco1-frozen).
include = ["signoff/sesia_fcp_eco1.limits.toml", "signoff/sesia_fcp_eco1_frozen.toml"]
design = "$eco_src/design.json"
patience = 4

# The ECO's build folder (eco/eco.mk, ECO_BUILD), its patched sources, and the
# start: release 1.1's final database (ECO_START_DB)
[vars]
eco_build = "build/eco"
eco_src = "build/eco/src"
start_db = "build/flow/6_final.odb"

[files]
synth = "$eco_build/flow/1_synth.v"
odb = "$eco_build/flow/final/6_final.odb"
gds = "$eco_build/flow/final/6_final.gds"

# Targets of the patch (Sesia-FCP specification, section Layout of the first
# ECO): cells added and removed, and nets rerouted, each bounded from the
# trial of run 15 (497, 367 and 1,568) with about 10% to spare
[[goal]]
figure = "cells_added"
max = 550

[[goal]]
figure = "cells_removed"
max = 400

[[goal]]
figure = "nets_rerouted"
max = 1750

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


# Hand-off views of the ECO
# The committed views of release 1.2 (handoff_eco1/) equal the ones that make
# eco1-views writes from the ECO's final database; release 1.1's stay in handoff/.

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp.lef"
built = "$eco_build/flow/views/sesia_fcp.lef"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_pins.csv"
built = "$eco_build/flow/views/sesia_fcp_pins.csv"

[[rebuilt]]
committed = "handoff_eco1/scan_chains.rpt"
built = "$eco_build/flow/views/scan_chains.rpt"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_ss.lib"
built = "$eco_build/flow/views/sesia_fcp_func_ss.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_ss.sdc"
built = "$eco_build/flow/views/sesia_fcp_func_ss.sdc"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_tt.lib"
built = "$eco_build/flow/views/sesia_fcp_func_tt.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_tt.sdc"
built = "$eco_build/flow/views/sesia_fcp_func_tt.sdc"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_ff.lib"
built = "$eco_build/flow/views/sesia_fcp_func_ff.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_func_ff.sdc"
built = "$eco_build/flow/views/sesia_fcp_func_ff.sdc"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_ss.lib"
built = "$eco_build/flow/views/sesia_fcp_shift_ss.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_ss.sdc"
built = "$eco_build/flow/views/sesia_fcp_shift_ss.sdc"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_tt.lib"
built = "$eco_build/flow/views/sesia_fcp_shift_tt.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_tt.sdc"
built = "$eco_build/flow/views/sesia_fcp_shift_tt.sdc"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_ff.lib"
built = "$eco_build/flow/views/sesia_fcp_shift_ff.lib"

[[rebuilt]]
committed = "handoff_eco1/sesia_fcp_shift_ff.sdc"
built = "$eco_build/flow/views/sesia_fcp_shift_ff.sdc"
