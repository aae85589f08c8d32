# Checks of our own on the final database and the stitched netlist

CHECKS_BUILD ?= build/checks
CHECK_DB ?= $(FLOW_BUILD)/6_final.odb

# SLVT share
.PHONY: check-vt-share
check-vt-share:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/checks/vt_share.tcl 2>&1 | tee $(CHECKS_BUILD)/vt_share.log

# The check must fail on a limit below the measured share
.PHONY: check-vt-share-negative
check-vt-share-negative:
	@mkdir -p $(CHECKS_BUILD)
	@if CHECK_DB=$(CHECK_DB) CHECK_SETTINGS=tests/cases/vt_share_low_limit.tcl $(OPENROAD) scripts/checks/vt_share.tcl \
	    > $(CHECKS_BUILD)/vt_share_negative.log 2>&1; then \
	  echo "vt_share passed on tests/cases/vt_share_low_limit.tcl"; exit 1; \
	fi
	@grep '^FAIL: SLVT' $(CHECKS_BUILD)/vt_share_negative.log || \
	  { echo "vt_share failed, but not on the SLVT share: see $(CHECKS_BUILD)/vt_share_negative.log"; exit 1; }
	@echo "vt_share failed as it must"

# Clock insertion and skew
# One session per corner and mode, because generated clocks mix the latencies
# of several loaded corners. Parasitics come from CLOCK_SKEW_SPEF_SS and
# CLOCK_SKEW_SPEF_FF when given, else the script extracts or estimates them.
CLOCK_SKEW_DIR ?= $(CHECKS_BUILD)/clock_skew
CLOCK_SKEW_SPEF_SS ?=
CLOCK_SKEW_SPEF_FF ?=
CLOCK_SKEW_TIMEOUT ?= 1800

define clock_skew_session
CHECK_DB=$(CHECK_DB) CHECK_CORNER=$(1) CHECK_MODE=$(2) CHECK_SPEF=$(CLOCK_SKEW_SPEF_$(1)) \
  CHECK_OUT_DIR=$(CLOCK_SKEW_DIR) CHECK_RESULT=$(CLOCK_SKEW_DIR)/$(1)_$(2).txt $(3) \
  timeout $(CLOCK_SKEW_TIMEOUT) $(OPENROAD) scripts/checks/clock_skew.tcl > $(CLOCK_SKEW_DIR)/$(1)_$(2)$(4).log 2>&1
endef

.PHONY: check-clock-skew
check-clock-skew:
	@mkdir -p $(CLOCK_SKEW_DIR)
	@rm -f $(CLOCK_SKEW_DIR)/summary.txt $(CLOCK_SKEW_DIR)/{SS,FF}_{func,shift}.txt
	@failed=0; \
	for session in SS:func SS:shift FF:func FF:shift; do \
	  corner=$${session%:*}; mode=$${session#*:}; result=$(CLOCK_SKEW_DIR)/$${corner}_$${mode}.txt; \
	  echo "clock_skew $$corner $$mode"; \
	  case $$session in \
	    SS:func) $(call clock_skew_session,SS,func) ;; \
	    SS:shift) $(call clock_skew_session,SS,shift) ;; \
	    FF:func) $(call clock_skew_session,FF,func) ;; \
	    FF:shift) $(call clock_skew_session,FF,shift) ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! tail -n 1 $$result 2>/dev/null | grep -q '^CLOCK-SKEW PASS'; then failed=1; fi; \
	  if [ -s $$result ]; then cat $$result >> $(CLOCK_SKEW_DIR)/summary.txt; \
	  else echo "CLOCK-SKEW FAIL $$corner $$mode: exit status $$status and no result, see $(CLOCK_SKEW_DIR)/$${corner}_$${mode}.log" >> $(CLOCK_SKEW_DIR)/summary.txt; fi; \
	  echo >> $(CLOCK_SKEW_DIR)/summary.txt; \
	done; \
	cat $(CLOCK_SKEW_DIR)/summary.txt; \
	exit $$failed

# The check must fail on limits below the measured figures
.PHONY: check-clock-skew-negative
check-clock-skew-negative:
	@mkdir -p $(CLOCK_SKEW_DIR)
	@rm -f $(CLOCK_SKEW_DIR)/negative.txt
	@if $(call clock_skew_session,SS,func,CHECK_SETTINGS=tests/cases/clock_skew_tight_limits.tcl CHECK_RESULT=$(CLOCK_SKEW_DIR)/negative.txt,_negative); then \
	  echo "clock_skew passed on tests/cases/clock_skew_tight_limits.tcl"; exit 1; \
	fi
	@grep 'over the limit' $(CLOCK_SKEW_DIR)/negative.txt || \
	  { echo "clock_skew failed, but on no limit: see $(CLOCK_SKEW_DIR)/SS_func_negative.log"; exit 1; }
	@echo "clock_skew failed as it must"

# Scan shift simulation
# The kit's RVT models stand in for every flavour, the SRAMs get stubs, and
# Icarus shifts a sequence through all chains.
SCAN_NETLIST ?= $(FLOW_BUILD)/scan_stitched.v
SCAN_REPORT ?= $(FLOW_BUILD)/reports/scan_chains.rpt
SCAN_SHIFT_DIR = $(CHECKS_BUILD)/scan_shift
SCAN_SHIFT_TIMEOUT ?= 900

define scan_shift_run
@mkdir -p $(3)
@python3 scripts/checks/scan_shift_prepare.py --netlist $(1) --report $(2) \
  --models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --macros scripts/checks/scan_shift_macros.v \
  --lef $(FLOW_HOME)/platforms/asap7/lef --testbench scripts/checks/scan_shift_tb.v --out $(3) | tee $(3)/prepare.log
@iverilog -g2012 -s scan_shift_tb -o $(3)/sim -c $(3)/sources.f > $(3)/compile.log 2>&1 || { cat $(3)/compile.log; exit 1; }
@timeout $(SCAN_SHIFT_TIMEOUT) vvp -n $(3)/sim > $(3)/run.log 2>&1; echo "vvp exit status $$?" >> $(3)/run.log
endef

.PHONY: check-scan-shift
check-scan-shift:
	@rm -rf $(SCAN_SHIFT_DIR)/design
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_REPORT),$(SCAN_SHIFT_DIR)/design)
	@cat $(SCAN_SHIFT_DIR)/design/run.log
	@grep -q '^SCAN-SHIFT PASS' $(SCAN_SHIFT_DIR)/design/run.log

# Two chains' last flops take each other's scan input, so both chains must fail
.PHONY: check-scan-shift-negative-swap
check-scan-shift-negative-swap:
	@rm -rf $(SCAN_SHIFT_DIR)/swap
	@mkdir -p $(SCAN_SHIFT_DIR)/swap
	@python3 tests/cases/scan_shift_swap_si.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --chains 3 12 \
	  --out $(SCAN_SHIFT_DIR)/swap/scan_stitched.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/swap/scan_stitched.v,$(SCAN_REPORT),$(SCAN_SHIFT_DIR)/swap)
	@cat $(SCAN_SHIFT_DIR)/swap/run.log
	@grep -q '^SCAN-SHIFT FAIL: 2 of 16 chains' $(SCAN_SHIFT_DIR)/swap/run.log
	@grep -Eq '^ +3 .*FAIL$$' $(SCAN_SHIFT_DIR)/swap/run.log
	@grep -Eq '^ +12 .*FAIL$$' $(SCAN_SHIFT_DIR)/swap/run.log
	@echo "scan shift failed on chains 3 and 12 as it must"

# One chain's inverting flag is flipped in a copy of the report
.PHONY: check-scan-shift-negative-flag
check-scan-shift-negative-flag:
	@rm -rf $(SCAN_SHIFT_DIR)/flag
	@mkdir -p $(SCAN_SHIFT_DIR)/flag
	@sed -E '/^chain 5 /{s/inverting 0/inverting 2/; s/inverting 1/inverting 0/; s/inverting 2/inverting 1/}' \
	  $(SCAN_REPORT) > $(SCAN_SHIFT_DIR)/flag/scan_chains.rpt
	@! cmp -s $(SCAN_REPORT) $(SCAN_SHIFT_DIR)/flag/scan_chains.rpt
	$(call scan_shift_run,$(SCAN_NETLIST),$(SCAN_SHIFT_DIR)/flag/scan_chains.rpt,$(SCAN_SHIFT_DIR)/flag)
	@cat $(SCAN_SHIFT_DIR)/flag/run.log
	@grep -q '^SCAN-SHIFT FAIL: 1 of 16 chains' $(SCAN_SHIFT_DIR)/flag/run.log
	@grep -Eq '^ +5 .*FAIL$$' $(SCAN_SHIFT_DIR)/flag/run.log
	@echo "scan shift failed on chain 5 as it must"
