# Sesia-FCP build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 8
FLOW_BUILD ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
export FLOW_BUILD

OPENROAD = openroad -threads $(NUM_CORES) -exit -no_splash
# Routing and fill run at a thread count of their own, pinned so that runs repeat.
ROUTE_CORES ?= 8
OPENROAD_ROUTE = openroad -threads $(ROUTE_CORES) -exit -no_splash
FLOW_SETTINGS = flow/settings.tcl
SDC_FILES = constraints/sesia_fcp_common.sdc constraints/sesia_fcp_func.sdc

# Content stamps
# Each stage depends on a stamp that holds the hash of its inputs' content (the
# stamp's prerequisites) and of the settings given as the argument. The stamp is
# rewritten only when that hash changes, so a stage restarts on changed content
# and never on a touched file.
STAMPS = $(FLOW_BUILD)/stamps
define write_stamp
	@mkdir -p $(@D) $(FLOW_BUILD)/logs
	@{ echo "$(1)"; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: flow
flow: gds

# Synthesis
# The platform overwrites DONT_USE_CELLS from its own file, so it goes on the
# command line. DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs NUM_CORES=$(NUM_CORES) $(if $(CIRCUITS),CIRCUITS=$(CIRCUITS)) \
  VERILOG_FILES="$(RTL_FILES)" DONT_USE_CELLS="$(DONT_USE_CELLS)"
SYNTH_ODB = $(FLOW_BUILD)/orfs/results/asap7/sesia_fcp/base/1_synth.odb

$(STAMPS)/synth: $(RTL_FILES) flow/config.mk flow/synth.tcl $(SDC_FILES) FORCE
	$(call write_stamp,$(CIRCUITS) $(DONT_USE_CELLS))

$(SYNTH_ODB): $(STAMPS)/synth
	$(ORFS) clean_synth > /dev/null
	$(ORFS) synth 2>&1 | tee $(FLOW_BUILD)/logs/synth.log > /dev/null
	cp $(dir $(SYNTH_ODB))1_2_yosys.v $(FLOW_BUILD)/1_synth.v

.PHONY: synth
synth: $(SYNTH_ODB)

# Floorplan
MACRO_ARRANGEMENT ?= rows
export MACRO_ARRANGEMENT

$(STAMPS)/floorplan: $(SYNTH_ODB) flow/floorplan.tcl $(FLOW_SETTINGS) FORCE
	$(call write_stamp,$(MACRO_ARRANGEMENT))

$(FLOW_BUILD)/floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/floorplan.log > /dev/null

.PHONY: floorplan
floorplan: $(FLOW_BUILD)/floorplan.odb

# Power grid
$(STAMPS)/pdn: $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/pdn.odb: $(STAMPS)/pdn
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/logs/pdn.log > /dev/null

.PHONY: pdn
pdn: $(FLOW_BUILD)/pdn.odb

# Scan flop swap
$(STAMPS)/scan: $(FLOW_BUILD)/pdn.odb flow/scan.tcl $(FLOW_SETTINGS) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/scan.odb: $(STAMPS)/scan
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(FLOW_BUILD)/logs/scan.log > /dev/null

.PHONY: scan
scan: $(FLOW_BUILD)/scan.odb

# Placement
$(STAMPS)/place: $(FLOW_BUILD)/scan.odb flow/place.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/place.odb: $(STAMPS)/place
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/logs/place.log > /dev/null

.PHONY: place
place: $(FLOW_BUILD)/place.odb

# Clock trees
$(STAMPS)/cts: $(FLOW_BUILD)/place.odb flow/cts.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/logs/cts.log > /dev/null

.PHONY: cts
cts: $(FLOW_BUILD)/cts.odb

# Scan chains, stitched by clock tree leaf
$(STAMPS)/stitch: $(FLOW_BUILD)/cts.odb flow/stitch.tcl $(FLOW_SETTINGS) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/stitch.odb: $(STAMPS)/stitch
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(FLOW_BUILD)/logs/stitch.log > /dev/null

.PHONY: stitch
stitch: $(FLOW_BUILD)/stitch.odb

# Repair on propagated clocks: setup at both corners, then hold at each
# corner alone, in func and then in shift mode
$(STAMPS)/repair: $(FLOW_BUILD)/stitch.odb flow/repair.tcl $(FLOW_SETTINGS) $(SDC_FILES) constraints/sesia_fcp_shift.sdc FORCE
	$(call write_stamp)

$(FLOW_BUILD)/repair.odb: $(STAMPS)/repair
	REPAIR_PASS=setup $(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_setup.log > /dev/null
	REPAIR_PASS="hold BC" $(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_hold_BC.log > /dev/null
	REPAIR_PASS="hold WC" $(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_hold_WC.log > /dev/null
	REPAIR_PASS="hold WC shift" $(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_hold_WC_shift.log > /dev/null
	REPAIR_PASS="hold BC shift" $(OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_BUILD)/logs/repair_hold_BC_shift.log > /dev/null
	cp $(FLOW_BUILD)/repair_hold_BC_shift.odb $@

.PHONY: repair
repair: $(FLOW_BUILD)/repair.odb

# Routing
$(STAMPS)/route: $(FLOW_BUILD)/repair.odb flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/route.odb: $(STAMPS)/route
	$(OPENROAD_ROUTE) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/logs/route.log > /dev/null

.PHONY: route
route: $(FLOW_BUILD)/route.odb

# ECO on the routed database: the last setup and hold misses at each corner,
# mended by flavour swaps that keep every wire (flow/eco.tcl)
$(STAMPS)/eco: $(FLOW_BUILD)/route.odb flow/eco.tcl $(FLOW_SETTINGS) $(SDC_FILES) constraints/sesia_fcp_shift.sdc FORCE
	$(call write_stamp)

$(FLOW_BUILD)/eco.odb: $(STAMPS)/eco
	ECO_PASS=EXTRACT $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_EXTRACT.log > /dev/null
	ECO_PASS=CLOCK $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_CLOCK.log > /dev/null
	ECO_PASS=WC $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_WC.log > /dev/null
	ECO_PASS=BC $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_BC.log > /dev/null
	ECO_PASS=SHIFT_WC $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_SHIFT_WC.log > /dev/null
	ECO_PASS=SHIFT_BC $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_SHIFT_BC.log > /dev/null
	ECO_PASS=CHECK $(OPENROAD_ROUTE) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/logs/eco_CHECK.log > /dev/null
	cp $(FLOW_BUILD)/eco_SHIFT_BC.odb $@

.PHONY: eco
eco: $(FLOW_BUILD)/eco.odb

# Fill and final database
$(STAMPS)/finish: $(FLOW_BUILD)/eco.odb flow/finish.tcl scripts/def_path_ends.py $(FLOW_SETTINGS) FORCE
	$(call write_stamp)

$(FLOW_BUILD)/6_final.odb: $(STAMPS)/finish
	$(OPENROAD_ROUTE) flow/finish.tcl 2>&1 | tee $(FLOW_BUILD)/logs/finish.log > /dev/null
	python3 scripts/def_path_ends.py $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(FLOW_BUILD)/6_final.router.def \
	  $(FLOW_BUILD)/orfs/results/asap7/sesia_fcp/base/6_final.def | tee -a $(FLOW_BUILD)/logs/finish.log

.PHONY: finish
finish: $(FLOW_BUILD)/6_final.odb

# GDS
# The flow's KLayout merge streams the final DEF with the cell layouts of all
# three flavours. The fakeram macros have no layout in the kit. The DEF that it
# reads has the database's overhang at a few path ends that KLayout would cut
# short (scripts/def_path_ends.py).
ASAP7_GDS_DIR = $(FLOW_HOME)/platforms/asap7/gds
ASAP7_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef
GDS_VARIABLES = ADDITIONAL_GDS="$(ASAP7_GDS_DIR)/asap7sc7p5t_28_SL_220121a.gds $(ASAP7_GDS_DIR)/asap7sc7p5t_28_R_220121a.gds" \
  ADDITIONAL_LEFS="$(foreach master,fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeram7_256x32,$(ASAP7_LEF_DIR)/$(master).lef) $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef"

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	mkdir -p $(FLOW_BUILD)/orfs/logs/asap7/sesia_fcp/base
	$(ORFS) $(GDS_VARIABLES) do-gds 2>&1 | tee $(FLOW_BUILD)/logs/gds.log > /dev/null
	cp $(FLOW_BUILD)/orfs/results/asap7/sesia_fcp/base/6_final.gds $@

.PHONY: gds
gds: $(FLOW_BUILD)/6_final.gds

# Hand-off views
# Every view is written from one routed database (VIEWS_DB) into one folder
# (VIEWS_DIR), with logs and work files beside it in VIEWS_WORK. The views
# need nothing from a sign-off run, so make signoff writes them first and
# sign-off compares the committed ones (HANDOFF_DIR) with them. The platform
# rules extract the parasitics once for all three corners, since they hold a
# single RC corner, with the via resistances that sign-off's extraction sets.
VIEWS_DB ?= $(FLOW_BUILD)/6_final.odb
VIEWS_GDS ?= $(basename $(VIEWS_DB)).gds
VIEWS_SCAN_REPORT ?= $(dir $(VIEWS_DB))reports/scan_chains.rpt
VIEWS_SCAN_SOURCE ?= the scan stitching stage (flow/stitch.tcl)
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK ?= $(VIEWS_DIR)-work
VIEWS_SIGNOFF_REPORT ?= build/signoff/report.json
VIEWS_RUN ?= unnamed run
VIEWS_CORES ?= 2
VIEWS_JOBS ?= 6
VIEWS_TIMEOUT ?= 1800
VIEWS_CHECK_DIR ?= $(VIEWS_WORK)/check

VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEWS_OPENROAD = timeout $(VIEWS_TIMEOUT) openroad -threads $(VIEWS_CORES) -exit -no_splash
VIEWS_ENV = VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK)
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
view_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
view_seq_libs = $(foreach vt,LVT SLVT RVT,$(VIEWS_WORK)/lib/asap7sc7p5t_SEQ_$(vt)_$(call view_upper,$(1))_nldm_220123.lib)

# The views that chip integration reads are committed in HANDOFF_DIR; the
# netlists, GDS, SPEF and database stay build products.
HANDOFF_DIR = handoff
HANDOFF_FILES = sesia_fcp.lef sesia_fcp_pins.csv scan_chains.rpt \
  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),sesia_fcp_$(mode)_$(corner).lib sesia_fcp_$(mode)_$(corner).sdc))
VIEW_FILES = $(HANDOFF_FILES) sesia_fcp.odb sesia_fcp.gds sesia_fcp.v sesia_fcp.pg.v \
  $(foreach corner,$(VIEW_CORNERS),sesia_fcp_$(corner).spef)

# Sequential libraries without the condition on the clock gates' CLK to GCLK
# arcs (see flow/views.tcl). The copy must differ, or the kit has changed.
$(VIEWS_WORK)/lib/%.lib: $(ASAP7_LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed '/^\s*when : "(ENA) + (!ENA \* SE)";\s*$$/d' $< > $@
	@! cmp -s $< $@ || { echo "no clock gate arc condition in $<"; rm -f $@; exit 1; }

$(VIEWS_DIR)/sesia_fcp.odb: $(VIEWS_DB)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/sesia_fcp.gds: $(VIEWS_GDS) $(VIEWS_DB)
	@mkdir -p $(@D)
	@test $< -nt $(VIEWS_DB) || { echo "$< is older than $(VIEWS_DB)"; exit 1; }
	cp $< $@

$(VIEWS_DIR)/scan_chains.rpt: $(VIEWS_SCAN_REPORT)
	@mkdir -p $(@D)
	{ echo "# Scan chains of sesia_fcp, written by $(VIEWS_SCAN_SOURCE), copied by 'make views'"; cat $<; } > $@

$(VIEWS_DIR)/sesia_fcp.lef $(VIEWS_DIR)/sesia_fcp.v $(VIEWS_DIR)/sesia_fcp.pg.v &: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(VIEWS_WORK)
	$(VIEWS_ENV) VIEW_STEP=abstract $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1

$(VIEWS_WORK)/extracted.spef: $(VIEWS_DB) flow/views.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEW_STEP=extract VIEW_SPEF=$@ $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/extract.log 2>&1

define view_corner_rules
$(VIEWS_DIR)/sesia_fcp_$(1).spef: $(VIEWS_WORK)/extracted.spef
	@mkdir -p $$(@D) $(VIEWS_WORK)
	cp $$< $$@
	echo $$< > $(VIEWS_WORK)/spef_$(1).source
endef

define view_liberty_rule
$(VIEWS_DIR)/sesia_fcp_$(2)_$(1).lib: $(VIEWS_DB) $(VIEWS_DIR)/sesia_fcp_$(1).spef $(call view_seq_libs,$(1)) \
    flow/views.tcl constraints/sesia_fcp_common.sdc constraints/sesia_fcp_$(2).sdc
	$(VIEWS_ENV) VIEW_STEP=liberty VIEW_CORNER=$(call view_upper,$(1)) VIEW_MODE=$(2) VIEW_SPEF=$(VIEWS_DIR)/sesia_fcp_$(1).spef \
	  $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/liberty_$(2)_$(1).log 2>&1

$(VIEWS_DIR)/sesia_fcp_$(2)_$(1).sdc: $(VIEWS_DB) $(VIEWS_DIR)/sesia_fcp_$(1).spef $(call view_seq_libs,$(1)) \
    flow/views.tcl constraints/sesia_fcp_common.sdc constraints/sesia_fcp_$(2).sdc
	$(VIEWS_ENV) VIEW_STEP=sdc VIEW_CORNER=$(call view_upper,$(1)) VIEW_MODE=$(2) VIEW_SPEF=$(VIEWS_DIR)/sesia_fcp_$(1).spef \
	  VIEW_SDC=$$@ $(VIEWS_OPENROAD) flow/views.tcl > $(VIEWS_WORK)/sdc_$(2)_$(1).log 2>&1
endef

$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner_rules,$(corner))))
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_liberty_rule,$(corner),$(mode)))))

# Pin order
# The table in doc/pin_order.rst is committed, so pin-order rewrites it from
# VIEWS_DB, and the views carry the same table as a CSV file.
$(VIEWS_DIR)/sesia_fcp_pins.csv $(VIEWS_WORK)/pin_order.rst &: $(VIEWS_DB) scripts/pin_order.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	PIN_ORDER_DB=$(VIEWS_DB) PIN_ORDER_CSV=$(VIEWS_DIR)/sesia_fcp_pins.csv PIN_ORDER_RST=$(VIEWS_WORK)/pin_order.rst \
	  $(VIEWS_OPENROAD) scripts/pin_order.tcl > $(VIEWS_WORK)/pin_order.log 2>&1 || { cat $(VIEWS_WORK)/pin_order.log; exit 1; }

.PHONY: pin-order
pin-order: $(VIEWS_WORK)/pin_order.rst
	cp $< doc/pin_order.rst

# The east order must fail when two flit bits change places
.PHONY: pin-order-negative
pin-order-negative:
	@mkdir -p $(VIEWS_CHECK_DIR)
	@if PIN_ORDER_DB=$(VIEWS_DB) PIN_ORDER_CASE=tests/cases/pin_order_swap_flit_bits.tcl PIN_ORDER_CSV=$(VIEWS_CHECK_DIR)/pins_negative.csv \
	    PIN_ORDER_RST=$(VIEWS_CHECK_DIR)/pin_order_negative.rst $(VIEWS_OPENROAD) scripts/pin_order.tcl > $(VIEWS_CHECK_DIR)/pin_order_negative.log 2>&1; then \
	  echo "pin_order passed on tests/cases/pin_order_swap_flit_bits.tcl"; exit 1; \
	fi
	@grep '^FAIL: east' $(VIEWS_CHECK_DIR)/pin_order_negative.log || \
	  { echo "pin_order failed, but not on the east order: see $(VIEWS_CHECK_DIR)/pin_order_negative.log"; exit 1; }
	@echo "pin_order failed as it must"

# Manifest
$(VIEWS_DIR)/manifest.json: $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) scripts/views/manifest.py
	python3 scripts/views/manifest.py --views $(VIEWS_DIR) --work $(VIEWS_WORK) --database $(VIEWS_DB) \
	  --run "$(VIEWS_RUN)" --out $@

.PHONY: views
views: $(VIEWS_DIR)/manifest.json

# Copies the views that integration reads into the committed folder, after a
# change that moves them; sign-off's rebuilt check then compares the two.
.PHONY: handoff
handoff: views
	@mkdir -p $(HANDOFF_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/

# Read-back
# Each view is read by the tool that uses it. A missing view, a tool that
# stops and a time-out all fail the check. VIEWS_JOBS sessions run at once.
VIEWS_CHECK = python3 scripts/views/check_views.py --work $(VIEWS_WORK) \
  --signoff-report $(VIEWS_SIGNOFF_REPORT) --timeout $(VIEWS_TIMEOUT) --jobs $(VIEWS_JOBS)

.PHONY: views-check
views-check:
	@mkdir -p $(VIEWS_CHECK_DIR)
	$(VIEWS_CHECK) --views $(VIEWS_DIR) --out $(VIEWS_CHECK_DIR)

# A LEF without one pin must fail the LEF read-back
.PHONY: views-check-negative
views-check-negative:
	@mkdir -p $(VIEWS_CHECK_DIR)/negative
	python3 tests/cases/lef_drop_pin.py --lef $(VIEWS_DIR)/sesia_fcp.lef --pin "mac_flit[7]" --out $(VIEWS_CHECK_DIR)/negative/sesia_fcp.lef
	@if $(VIEWS_CHECK) --views $(VIEWS_DIR) --only lef --lef $(VIEWS_CHECK_DIR)/negative/sesia_fcp.lef --out $(VIEWS_CHECK_DIR)/negative \
	    > $(VIEWS_CHECK_DIR)/negative/check.log 2>&1; then \
	  echo "views check passed on a LEF without mac_flit[7]"; exit 1; \
	fi
	@grep '^FAIL: lef.*mac_flit\[7\]' $(VIEWS_CHECK_DIR)/negative/check.log || \
	  { echo "views check failed, but not on mac_flit[7]: see $(VIEWS_CHECK_DIR)/negative/check.log"; exit 1; }
	@echo "views check failed as it must"

# The negative SDC cases run on a copy of the views folder that links every
# view but the func SS hand-off SDC, which the case writes.
views_negative_sdc = $(VIEWS_CHECK_DIR)/negative_$(1)/views/sesia_fcp_func_ss.sdc
define views_negative_folder
	@rm -rf $(VIEWS_CHECK_DIR)/negative_$(1)
	@mkdir -p $(VIEWS_CHECK_DIR)/negative_$(1)/views
	ln -s $(abspath $(VIEWS_DIR))/* $(VIEWS_CHECK_DIR)/negative_$(1)/views/
	rm $(call views_negative_sdc,$(1))
endef

# A hand-off SDC that sources the sign-off helper must fail the SDC read-back
# on that file, both in its text and in OpenSTA's read of it
.PHONY: views-check-negative-sdc-source
views-check-negative-sdc-source:
	$(call views_negative_folder,sdc_source)
	python3 tests/cases/sdc_source_helper.py --sdc $(VIEWS_DIR)/sesia_fcp_func_ss.sdc --source /opt/signoff/sdc.tcl \
	  --out $(call views_negative_sdc,sdc_source)
	@if $(VIEWS_CHECK) --views $(VIEWS_CHECK_DIR)/negative_sdc_source/views --only sdc --modes func --corners SS \
	    --out $(VIEWS_CHECK_DIR)/negative_sdc_source > $(VIEWS_CHECK_DIR)/negative_sdc_source/check.log 2>&1; then \
	  echo "views check passed on a func SS SDC that sources /opt/signoff/sdc.tcl"; exit 1; \
	fi
	@grep '^FAIL: sdc: func SS: sesia_fcp_func_ss.sdc line [0-9]* .*/opt/signoff/sdc.tcl' $(VIEWS_CHECK_DIR)/negative_sdc_source/check.log && \
	  grep '^FAIL: sdc: func SS: sesia_fcp_func_ss.sdc touched files outside .*/opt/signoff/sdc.tcl (source)' \
	    $(VIEWS_CHECK_DIR)/negative_sdc_source/check.log || \
	  { echo "views check failed, but not on /opt/signoff/sdc.tcl: see $(VIEWS_CHECK_DIR)/negative_sdc_source/check.log"; exit 1; }
	@echo "views check failed as it must"

# A hand-off SDC with the egress budget at 520 ps must fail the port comparison
# on the mac_* ports
.PHONY: views-check-negative-sdc-budget
views-check-negative-sdc-budget:
	$(call views_negative_folder,sdc_budget)
	python3 tests/cases/sdc_change_budget.py --sdc $(VIEWS_DIR)/sesia_fcp_func_ss.sdc --ports "mac_*" --max 520 \
	  --out $(call views_negative_sdc,sdc_budget)
	@if $(VIEWS_CHECK) --views $(VIEWS_CHECK_DIR)/negative_sdc_budget/views --only ports --modes func --corners SS \
	    --out $(VIEWS_CHECK_DIR)/negative_sdc_budget > $(VIEWS_CHECK_DIR)/negative_sdc_budget/check.log 2>&1; then \
	  echo "views check passed on a func SS SDC with the mac_* budget at 520 ps"; exit 1; \
	fi
	@grep '^FAIL: ports: func SS: .* beyond: mac_' $(VIEWS_CHECK_DIR)/negative_sdc_budget/check.log || \
	  { echo "views check failed, but not on the mac_* ports: see $(VIEWS_CHECK_DIR)/negative_sdc_budget/check.log"; exit 1; }
	@echo "views check failed as it must"

.PHONY: check-floorplan
check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# The check must fail on targets that the database does not meet
.PHONY: check-floorplan-negative
check-floorplan-negative: place
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_targets.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_negative.log 2>&1; then \
	  echo "check_floorplan passed on tests/cases/floorplan_wrong_targets.tcl"; exit 1; \
	fi
	@grep -c '^FAIL:' $(FLOW_BUILD)/logs/check_floorplan_negative.log | xargs echo "check_floorplan failed as it must, items:"
	@if CHECK_SETTINGS=tests/cases/floorplan_wrong_macro_targets.tcl $(OPENROAD) scripts/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan_negative_macros.log 2>&1; then \
	  echo "check_floorplan passed on tests/cases/floorplan_wrong_macro_targets.tcl"; exit 1; \
	fi
	@for item in 'channel between' 'halo of 3.0' 'cross the whole core'; do \
	  grep -q "^FAIL: .*$$item" $(FLOW_BUILD)/logs/check_floorplan_negative_macros.log || \
	  { echo "check_floorplan did not fail on $$item"; exit 1; }; done
	@echo "check_floorplan failed on the macro targets as it must"

# Own checks: SLVT share, clock insertion and skew, scan shift
include scripts/checks/checks.mk

# CI has no final database, so the SLVT share is judged after placement there
.PHONY: check-vt-share-placed check-vt-share-placed-negative
check-vt-share-placed: place
	$(MAKE) --no-print-directory check-vt-share CHECK_DB=$(FLOW_BUILD)/place.odb

check-vt-share-placed-negative: place
	$(MAKE) --no-print-directory check-vt-share-negative CHECK_DB=$(FLOW_BUILD)/place.odb

.PHONY: report-cells
report-cells: place
	$(OPENROAD) scripts/report_cells.tcl

.PHONY: clean
clean:
	rm -rf $(FLOW_BUILD)

# Sign-off and checks
SIGNOFF = signoff run signoff/sesia_fcp.toml

.PHONY: bench
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench

.PHONY: verify
verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-verify

.PHONY: coverage
coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff-coverage

.PHONY: mutants
mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff-mutants

.PHONY: early
early: place
	$(SIGNOFF) --early $(FLOW_BUILD)/place.odb --out build/signoff-early

# Four-state reset check in Icarus
FOUR_STATE_DIR ?= build/four_state
FOUR_STATE_DESIGN ?= design.json
FOUR_STATE_SIM = $(FOUR_STATE_DIR)/sim
RTL_LIST = $(shell python3 -c "import json; print(' '.join(json.load(open('$(FOUR_STATE_DESIGN)'))['files']))")

$(FOUR_STATE_SIM): FORCE
	@mkdir -p $(@D)
	iverilog -g2012 -gsupported-assertions -o $@ -s four_state_tb scripts/four_state/cell_models.v $(RTL_LIST) scripts/four_state/four_state_tb.v

.PHONY: four-state
four-state: $(FOUR_STATE_SIM)
	vvp -n $(FOUR_STATE_SIM) | tee $(FOUR_STATE_DIR)/run.log
	@grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/run.log

# Without the sync pulse the dividers stay unknown, so the check must fail
.PHONY: four-state-negative
four-state-negative: $(FOUR_STATE_SIM)
	vvp -n $(FOUR_STATE_SIM) +skip_sync | tee $(FOUR_STATE_DIR)/negative.log
	@grep -q '^FOUR-STATE FAIL' $(FOUR_STATE_DIR)/negative.log

# The same check on a generic gate netlist, where an unknown enable or reset is not taken as
# false, with the chip reset released before the first sync pulse. Every output is compared
# with the RTL's. The negative case removes the chip reset from the core reset steps.
FOUR_STATE_CELLS = $(shell yosys-config --datdir)/simcells.v
FOUR_STATE_RTL ?= $(RTL_LIST)
FOUR_STATE_GATES_DIR ?= $(FOUR_STATE_DIR)/gates

define four_state_gates
	@mkdir -p $(1)
	yosys -q -l $(1)/synth.log -p "read_verilog -lib scripts/four_state/cell_models.v; \
	  read_slang --top sesia_fcp $(2); synth -flatten -top sesia_fcp; dfflegalize -cell \$$_DFF_P_ x; \
	  opt_clean; rename sesia_fcp sesia_fcp_gates; write_verilog -noattr $(1)/gates.v"
	iverilog -g2012 -gsupported-assertions -o $(1)/sim -s late_sync_tb scripts/four_state/cell_models.v \
	  $(RTL_LIST) $(1)/gates.v $(FOUR_STATE_CELLS) scripts/four_state/late_sync_tb.v
	vvp -n $(1)/sim | tee $(1)/run.log
endef

.PHONY: four-state-gates
four-state-gates:
	$(call four_state_gates,$(FOUR_STATE_GATES_DIR),$(RTL_LIST))
	@grep -q '^LATE-SYNC PASS' $(FOUR_STATE_GATES_DIR)/run.log
	@! grep -q '^ERROR' $(FOUR_STATE_GATES_DIR)/run.log

.PHONY: four-state-gates-negative
four-state-gates-negative:
	@mkdir -p $(FOUR_STATE_DIR)/negative_rtl
	python3 tests/cases/four_state_step_no_reset.py rtl/sesia_fcp.sv $(FOUR_STATE_DIR)/negative_rtl/sesia_fcp.sv
	$(call four_state_gates,$(FOUR_STATE_DIR)/gates_negative,$(filter-out rtl/sesia_fcp.sv,$(RTL_LIST)) $(FOUR_STATE_DIR)/negative_rtl/sesia_fcp.sv)
	@grep -q '^LATE-SYNC FAIL' $(FOUR_STATE_DIR)/gates_negative/run.log

.PHONY: model
model:
	$(MAKE) -C model

# Whole sign-off from the flow's final database, then the project's own checks
# on the same data. The verdict of the command is kept and every own check
# runs. SIGNOFF_ARGS = --release gives the release bars.
SIGNOFF_ARGS ?= --record

.PHONY: signoff
signoff: gds
	@status=0; $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views || status=1; \
	  $(SIGNOFF) $(SIGNOFF_ARGS) --out build/signoff -j $(ROUTE_CORES) || status=$$?; \
	  $(MAKE) --no-print-directory own-checks CLOCK_SKEW_SPEF_SS=build/signoff/parasitics/SS.spef \
	    CLOCK_SKEW_SPEF_FF=build/signoff/parasitics/FF.spef || status=1; \
	  exit $$status

OWN_CHECK_STEPS = check-floorplan check-floorplan-final check-floorplan-negative \
  check-vt-share check-vt-share-negative \
  check-clock-skew check-clock-skew-negative \
  check-scan-shift check-scan-shift-final check-scan-shift-negative-swap check-scan-shift-negative-flag \
  four-state four-state-negative four-state-gates four-state-gates-negative

.PHONY: own-checks check-floorplan-final check-scan-shift-final
own-checks:
	@mkdir -p $(CI_LOGS)
	$(call run_steps,$(OWN_CHECK_STEPS),own)
	@awk '{ print $$1 " passed, " $$2 " failed" } END { exit $$2 != 0 }' $(CI_LOGS)/own.count

check-floorplan-final:
	CHECK_DB=$(FLOW_BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl

check-scan-shift-final:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FLOW_BUILD)/6_final.v SCAN_SHIFT_DIR=$(CHECKS_BUILD)/scan_shift_final

# Continuous integration: every step runs, and the summary line counts them.
# The sign-off of the sources and the flow steps share nothing, so the two
# lists run side by side, each in its own order.
CI_SOURCE_STEPS = verify four-state four-state-negative four-state-gates four-state-gates-negative
CI_FLOW_STEPS = place check-floorplan check-floorplan-negative \
  check-vt-share-placed check-vt-share-placed-negative early

# $(1) steps, $(2) name of the count; optional $(3) make command for each
# step, and $(4) prefix of the steps' logs
define run_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	  echo "== $$step"; log=$(CI_LOGS)/$(4)$$step.log; \
	  if $(if $(3),$(3),$(MAKE) --no-print-directory) $$step > $$log 2>&1; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; tail -n 30 $$log; fi; \
	done; \
	echo "$$passed $$failed" > $(CI_LOGS)/$(2).count
endef

CI_LOGS = build/ci

.PHONY: ci ci-source ci-flow
ci-source:
	@mkdir -p $(CI_LOGS)
	$(call run_steps,$(CI_SOURCE_STEPS),source)

ci-flow:
	@mkdir -p $(CI_LOGS)
	$(call run_steps,$(CI_FLOW_STEPS),flow)

ci:
	@rm -rf $(CI_LOGS)
	@$(MAKE) --no-print-directory -j2 ci-source ci-flow
	@cat $(CI_LOGS)/source.count $(CI_LOGS)/flow.count | \
	  awk '{ passed += $$1; failed += $$2 } END { print passed " passed, " failed " failed"; exit failed != 0 }'
