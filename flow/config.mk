# OpenROAD-flow-scripts settings for synthesis of the flat block

export PLATFORM = asap7
export DESIGN_NAME = sesia_fcp
export DESIGN_NICKNAME = sesia_fcp

# The flow builds 39 circuits, the RTL default. At about 850 cells per
# circuit in trial synthesis, 39 comes nearest the 50,000 placed cells that
# the block is sized for.
CIRCUITS ?= 39
export VERILOG_FILES ?= $(sort $(wildcard rtl/*.sv))
export VERILOG_TOP_PARAMS = CIRCUITS $(CIRCUITS)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/sesia_fcp_func.sdc

# Flat instance names keep the RTL hierarchy with "/", so the SDC and the
# floorplan can name u_clock_gen/u_half_mux and the banks as in the RTL.
export SYNTH_HIER_SEPARATOR = /

# Stock synthesis, then memory flip-flops renamed to the RTL's words and bits
export SYNTH_SCRIPT = flow/synth.tcl

# Macros
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
MACRO_MASTERS = fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(ASAP7_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(foreach master,$(MACRO_MASTERS),$(ASAP7_DIR)/lib/NLDM/$(master).lib)

# Cells and corner
# Synthesis maps to LVT alone, the main flavour. Repair after placement may
# swap a cell to SLVT where a path needs it, which keeps the SLVT share low.
# Synthesis maps at the slow corner, because the platform default is the fast one.
export ASAP7_USE_VT = LVT
export CORNER = WC

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass leave 800 MHz
# paths far short at this size, so both are off and ABC maps once, for delay.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
