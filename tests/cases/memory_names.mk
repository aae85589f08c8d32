# ORFS synthesis of the memory naming case, with the block's synthesis settings

export PLATFORM = asap7
export DESIGN_NAME = memory_names
export DESIGN_NICKNAME = memory_names
export VERILOG_FILES = tests/cases/memory_names.sv
export SDC_FILE = tests/cases/memory_names.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIER_SEPARATOR = /
export SYNTH_SCRIPT ?= flow/synth.tcl
export ASAP7_USE_VT = LVT
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
