# Port slacks of the block's timing model under the same port constraints

set mode $::env(CHECK_MODE)
read_liberty $::env(CHECK_LIBERTY)
read_verilog $::env(CHECK_WRAPPER)
link_design sesia_fcp_wrapper
set_units -time ps -capacitance fF
set_load 10 [all_outputs]
set period [dict get {func 1250 shift 10000} $mode]
set reference [dict get {func clk_core shift scan_clk} $mode]
create_clock -name $reference -period $period [get_ports $reference]
# With an ideal clock the timer takes the model's clock tree path out again.
set_propagated_clock [all_clocks]
source [file dirname [info script]]/port_slacks.tcl
