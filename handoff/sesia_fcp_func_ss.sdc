# Hand-off constraints of sesia_fcp, mode func, for timing at the SS corner.
# Written by 'make views' (flow/views.tcl, step sdc) from constraints/sesia_fcp_func.sdc
# and constraints/sesia_fcp_common.sdc. Plain SDC: it reads no other file. Each port
# budget's reference pin is the register that the sign-off tool's at_mean_arrival picks
# on this layout at SS: the one nearest its clock's mean arrival there. Use this file
# with the SS libraries; each corner has its own.

# Functional mode of sesia_fcp

# clk_core
create_clock -name clk_core -period 1250 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_half and clk_qtr
# clk_half is defined on the output of its clock mux, after the divider flop,
# because a generated clock on the flop's own output crashes the tree builder.
create_generated_clock -name clk_half -source [get_ports clk_core] -divide_by 2 [get_pins u_clock_gen/u_half_mux/u_ao/Y]
# clk_qtr is defined on its clock mux output for the same reason. Both divider
# bits rise on the same core edge, so both waveforms start at 0.
create_generated_clock -name clk_qtr -source [get_ports clk_core] -divide_by 4 [get_pins u_clock_gen/u_qtr_mux/u_ao/Y]
set_clock_uncertainty -setup 75 [get_clocks clk_half]
set_clock_uncertainty -setup 150 [get_clocks clk_qtr]
set_clock_uncertainty -hold 10 [get_clocks {clk_half clk_qtr}]

# Crossings
# Every crossing is synchronous and timed. A pair takes the larger setup
# uncertainty of its two clocks.
set_clock_uncertainty -setup 75 -from [get_clocks clk_core] -to [get_clocks clk_half]
set_clock_uncertainty -setup 75 -from [get_clocks clk_half] -to [get_clocks clk_core]
set_clock_uncertainty -setup 150 -from [get_clocks {clk_core clk_half}] -to [get_clocks clk_qtr]
set_clock_uncertainty -setup 150 -from [get_clocks clk_qtr] -to [get_clocks {clk_core clk_half}]

# Mode
# test_mode is low in functional mode, so every clock mux passes clk_core or a
# divider output and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its D input.
set_case_analysis 0 [get_ports scan_en]
# scan_clk only reaches the root mux input that test_mode deselects, and the
# tester holds it low outside test mode.
set_case_analysis 0 [get_ports scan_clk]

# Shared by both modes: units, derates, port drive and load

set_units -time ps -capacitance fF

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram macros have a typical view only, so their own delays get 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x34 */fakeram7_256x32}]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
# Each budget counts from the mean clock arrival at the registers.

# West edge: ingress link and credit return
set_input_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -max 1100 [get_ports noc_* -filter "direction == input"]
set_input_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -min 0 [get_ports noc_* -filter "direction == input"]
set_output_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -max 1100 [get_ports noc_* -filter "direction == output"]
set_output_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -min 0 [get_ports noc_* -filter "direction == output"]

# East edge: egress to the MAC
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -max 500 [get_ports mac_*]
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -min 0 [get_ports mac_*]

# North edge: AXI4-Lite and the chip time base
set_input_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -max 1250 [get_ports axi_* -filter "direction == input"]
set_input_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -min 0 [get_ports axi_* -filter "direction == input"]
set_output_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -max 1250 [get_ports axi_* -filter "direction == output"]
set_output_delay -clock clk_half -reference_pin [get_pins {u_ingress/input_data[381]$_DFF_P_/CLK}] -min 0 [get_ports axi_* -filter "direction == output"]
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_slot_tracker/sample_count[28]$_DFF_P_/CLK}] -max 2500 [get_ports time_*]
set_input_delay -clock clk_qtr -reference_pin [get_pins {u_slot_tracker/sample_count[28]$_DFF_P_/CLK}] -min 0 [get_ports time_*]

# Other ports, at 40% of clk_core
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -max 500 [get_ports {spine_sync scan_in[*]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -min 0 [get_ports {spine_sync scan_in[*]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -max 500 [get_ports scan_out[*]]
set_output_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -min 0 [get_ports scan_out[*]]

# Resets
# The three resets keep the 40% input delay of an untimed port, so that every
# input has a clock.
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -max 500 [get_ports {core_rst_n half_rst_n qtr_rst_n}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_queue_manager/head[1][7]$_DFFE_PP_/CLK}] -min 0 [get_ports {core_rst_n half_rst_n qtr_rst_n}]
# A reset pin may change at any time. In functional mode it reaches only the D
# input of the first flop of its domain's synchronizer, and both assertion and
# release pass both flops, so every register behind sees the reset change on
# its own clock edge and that path is timed normally. The wire from each pin
# to its synchronizer's first flop is bounded to one core cycle, without clock
# latency, so that the pin's change reaches that flop within one core cycle.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n half_rst_n qtr_rst_n}]
# The first flop may sample a changing pin in any cycle and resolves through
# the second, so the pin has no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n half_rst_n qtr_rst_n}]
