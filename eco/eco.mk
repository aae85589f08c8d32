# First functional ECO on release 1.1
# Release 1.1's sources stay as they are. The ECO's RTL and bench changes are
# patches in eco/, applied here to a copy of rtl/ and tb/ with its own
# design.json, which the ECO's sign-off configuration reads.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF = signoff run signoff/sesia_fcp_eco1.toml -D eco_src=$(ECO_SRC)

$(ECO_SRC)/design.json: design.json $(RTL_FILES) $(wildcard tb/*.sv) $(ECO_PATCHES) $(wildcard eco/bench_runs.json) \
    eco/eco.mk eco/design_paths.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch --quiet --forward -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_paths.py design.json $(ECO_SRC) > $@

.PHONY: eco-src eco-bench eco-verify
eco-src: $(ECO_SRC)/design.json

eco-bench: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_BUILD)/signoff-bench

eco-verify: eco-src
	$(ECO_SIGNOFF) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff-verify

# ECO stages
# Every stage starts from release 1.1's final database and synthesis netlist,
# named here because build/flow may hold another layout.
ECO_START_DB ?= build/flow/6_final.odb
ECO_START_SYNTH ?= build/flow/1_synth.v
ECO_FLOW = $(ECO_BUILD)/flow
ECO_STAMPS = $(ECO_FLOW)/stamps
ECO_CORES ?= 4
ECO_OPENROAD = openroad -threads $(ECO_CORES) -exit -no_splash
ECO_ENV = ECO_FLOW=$(ECO_FLOW) ECO_START_DB=$(ECO_START_DB) ECO_START_SYNTH=$(ECO_START_SYNTH)

# Content stamps, as the flow's, with extra files (a shell pattern) hashed as
# the recipe runs: the patched sources exist only once eco-src has run, and
# make's own wildcard may still see the folder that eco-src has replaced.
define eco_stamp
	@mkdir -p $(@D) $(ECO_FLOW)/logs
	@{ echo "$(1)"; LC_ALL=C; sha256sum $(filter-out FORCE,$^) $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis of the patched RTL, as release 1.1's
ECO_RTL_FILES = $(ECO_SRC)/rtl/*.sv
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(ECO_FLOW)/orfs NUM_CORES=$(ECO_CORES) $(if $(CIRCUITS),CIRCUITS=$(CIRCUITS)) \
  VERILOG_FILES="$$(LC_ALL=C; echo $(ECO_RTL_FILES))" DONT_USE_CELLS="$(DONT_USE_CELLS)"
ECO_SYNTH_RESULTS = $(ECO_FLOW)/orfs/results/asap7/sesia_fcp/base

$(ECO_STAMPS)/synth: $(ECO_SRC)/design.json flow/config.mk flow/synth.tcl $(SDC_FILES) FORCE
	$(call eco_stamp,$(CIRCUITS) $(DONT_USE_CELLS),$(ECO_RTL_FILES))

$(ECO_FLOW)/1_synth.v: $(ECO_STAMPS)/synth
	$(ECO_ORFS) clean_synth > /dev/null
	$(ECO_ORFS) synth 2>&1 | tee $(ECO_FLOW)/logs/synth.log > /dev/null
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

.PHONY: eco1-synth
eco1-synth: $(ECO_FLOW)/1_synth.v

# Registers whose next state differs, proved point by point in Yosys
ECO_NETLIST = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 python3 eco/flow/netlist.py

$(ECO_STAMPS)/diff: $(ECO_FLOW)/1_synth.v $(ECO_START_SYNTH) eco/flow/netlist.py eco/flow/equiv.tcl FORCE
	$(call eco_stamp)

$(ECO_FLOW)/eco1_diff.json: $(ECO_STAMPS)/diff
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_NETLIST) diff --old $(ECO_START_SYNTH) --new $(ECO_FLOW)/1_synth.v --work $(ECO_FLOW)/diff \
	  --report $(ECO_FLOW)/reports/eco1_diff.rpt --json $@ 2>&1 | tee $(ECO_FLOW)/logs/diff.log > /dev/null

.PHONY: eco1-diff
eco1-diff: $(ECO_FLOW)/eco1_diff.json

# Patch
# The plan copies the new cones from the patched synthesis and reuses every
# old net that is proved equal to a node of them, so the start database's
# netlist is written first.
$(ECO_STAMPS)/start: $(ECO_START_DB) eco/flow/start.tcl FORCE
	$(call eco_stamp)

$(ECO_FLOW)/start.v: $(ECO_STAMPS)/start
	FLOW_BUILD=$(ECO_FLOW) $(ECO_ENV) $(ECO_OPENROAD) eco/flow/start.tcl 2>&1 | tee $(ECO_FLOW)/logs/start.log > /dev/null

$(ECO_STAMPS)/plan: $(ECO_FLOW)/start.v $(ECO_FLOW)/eco1_diff.json eco/flow/netlist.py eco/flow/equiv.tcl FORCE
	$(call eco_stamp)

$(ECO_FLOW)/eco1_plan.txt: $(ECO_STAMPS)/plan
	$(ECO_NETLIST) plan --start $(ECO_FLOW)/start.v --old $(ECO_START_SYNTH) --new $(ECO_FLOW)/1_synth.v \
	  --diff $(ECO_FLOW)/eco1_diff.json --work $(ECO_FLOW)/plan --plan $@ \
	  --report $(ECO_FLOW)/reports/eco1_plan.rpt 2>&1 | tee $(ECO_FLOW)/logs/plan.log > /dev/null

$(ECO_STAMPS)/patch: $(ECO_FLOW)/eco1_plan.txt eco/flow/patch.tcl $(FLOW_SETTINGS) FORCE
	$(call eco_stamp)

$(ECO_FLOW)/eco1_patch.odb: $(ECO_STAMPS)/patch
	FLOW_BUILD=$(ECO_FLOW) $(ECO_ENV) $(ECO_OPENROAD) eco/flow/patch.tcl 2>&1 | tee $(ECO_FLOW)/logs/patch.log > /dev/null

.PHONY: eco1-patch
eco1-patch: $(ECO_FLOW)/eco1_patch.odb

# Proof of the patch
# The patched database's netlist against the patched synthesis, point by
# point, with every scan flop taken on its D input.
$(ECO_FLOW)/reports/eco1_check.rpt: $(ECO_FLOW)/eco1_patch.odb $(ECO_FLOW)/1_synth.v eco/flow/netlist.py eco/flow/equiv.tcl
	$(ECO_NETLIST) check --old $(ECO_FLOW)/1_synth.v --new $(ECO_FLOW)/eco1_patch.v --work $(ECO_FLOW)/check \
	  --report $@.new --json $(ECO_FLOW)/eco1_check.json 2>&1 | tee $(ECO_FLOW)/logs/check.log > /dev/null
	mv $@.new $@

.PHONY: eco1-check
eco1-check: $(ECO_FLOW)/reports/eco1_check.rpt

# Global route and timing
# One session for each corner and mode, as sign-off times them, first on the
# start database with its own parasitics and then on the patch. The nets that
# the patch touched are taken out of the start's SPEF and get their
# parasitics from the global routes. The WC func session keeps its database
# with the global routes.
ECO_START_PARASITICS ?= $(dir $(ECO_START_DB))../signoff/parasitics
ECO_ROUTE_RUNS = WC:SS:func WC:SS:shift BC:FF:func BC:FF:shift

$(ECO_STAMPS)/route: $(ECO_FLOW)/eco1_patch.odb eco/flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) constraints/sesia_fcp_shift.sdc FORCE
	$(call eco_stamp,$(ECO_START_PARASITICS),$(ECO_START_PARASITICS)/SS.spef $(ECO_START_PARASITICS)/FF.spef)

$(ECO_FLOW)/reports/eco1_route.rpt: $(ECO_STAMPS)/route
	rm -f $(ECO_FLOW)/eco1_no_access.txt
	for process in SS FF; do \
	  $(ECO_NETLIST) spef --spef $(ECO_START_PARASITICS)/$$process.spef \
	    --nets $(ECO_FLOW)/eco1_nets.txt $(ECO_FLOW)/eco1_removed_nets.txt --out $(ECO_FLOW)/eco1_$$process.spef; \
	done
	for run in $(ECO_ROUTE_RUNS); do \
	  IFS=: read corner process mode <<< $$run; \
	  FLOW_BUILD=$(ECO_FLOW)/start_timing ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ROUTE_DB=$(ECO_START_DB) ECO_NETS= \
	    ECO_SPEF=$(ECO_START_PARASITICS)/$$process.spef ECO_WRITE_DB= \
	    $(ECO_OPENROAD) eco/flow/route.tcl > $(ECO_FLOW)/logs/start_timing_$${corner}_$$mode.log 2>&1 || exit 1; \
	  FLOW_BUILD=$(ECO_FLOW) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ROUTE_DB=$(ECO_FLOW)/eco1_patch.odb \
	    ECO_NETS=$(ECO_FLOW)/eco1_nets.txt ECO_SPEF=$(ECO_FLOW)/eco1_$$process.spef \
	    ECO_WRITE_DB=$$( [ $$run = WC:SS:func ] && echo $(ECO_FLOW)/eco1_grt.odb ) \
	    $(ECO_OPENROAD) eco/flow/route.tcl > $(ECO_FLOW)/logs/route_$${corner}_$$mode.log 2>&1 || exit 1; \
	done
	{ echo "# Global route of the patch and timing, start database against patch"; \
	  for run in $(ECO_ROUTE_RUNS); do \
	    IFS=: read corner process mode <<< $$run; tag=$${corner,,}_$$mode; \
	    echo "start $$(head -1 $(ECO_FLOW)/start_timing/reports/eco1_grt_$$tag.rpt)"; \
	    echo "patch $$(head -1 $(ECO_FLOW)/reports/eco1_grt_$$tag.rpt)"; \
	    echo "start $$(tail -1 $(ECO_FLOW)/start_timing/reports/eco1_grt_$$tag.rpt)"; \
	    echo "patch $$(tail -1 $(ECO_FLOW)/reports/eco1_grt_$$tag.rpt)"; \
	  done; \
	  echo; grep -h "^Route:\|GRT-0018\|GRT-0014\|^Total " $(ECO_FLOW)/logs/route_WC_func.log; } > $@

.PHONY: eco1-route
eco1-route: $(ECO_FLOW)/reports/eco1_route.rpt

# Detailed routing trial
# Detailed routing of the whole block takes about 20 GB, so it must not start
# while another run routes on this machine. A pin without an access point
# (DRT-1231) stops the router some ten minutes in, on a net that the patch did
# not touch; its net loses its wires too and the router runs again. Such pins
# are kept in eco1_no_access.txt until the next global route.
$(ECO_FLOW)/start.def: $(ECO_STAMPS)/start eco/flow/start_def.tcl
	$(ECO_ENV) $(ECO_OPENROAD) eco/flow/start_def.tcl 2>&1 | tee $(ECO_FLOW)/logs/start_def.log > /dev/null

$(ECO_STAMPS)/detail: $(ECO_FLOW)/reports/eco1_route.rpt eco/flow/detail.tcl $(FLOW_SETTINGS) FORCE
	$(call eco_stamp)

$(ECO_FLOW)/eco1_route.odb: $(ECO_STAMPS)/detail $(ECO_FLOW)/start.def
	@if pgrep -f ' flow/route\.tcl' > /dev/null; then echo "eco1-detail: another detailed route is running"; exit 1; fi
	for attempt in 1 2 3; do \
	  FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) eco/flow/detail.tcl > $(ECO_FLOW)/logs/detail_$$attempt.log 2>&1 && break; \
	  grep -o 'Pin .* does not have access point' $(ECO_FLOW)/logs/detail_$$attempt.log | sed 's/^Pin //; s/ does not have access point$$//' \
	    >> $(ECO_FLOW)/eco1_no_access.txt || exit 1; \
	  [ $$attempt -lt 3 ] || exit 1; \
	done
	$(ECO_NETLIST) wires --start $(ECO_FLOW)/start.def --new $(ECO_FLOW)/eco1_route.def --nets $(ECO_FLOW)/eco1_nets.txt \
	  --report $(ECO_FLOW)/reports/eco1_wires.rpt
	grep -c "violation type" $(ECO_FLOW)/reports/eco1_route_drc.rpt | xargs echo "router markers" >> $(ECO_FLOW)/reports/eco1_wires.rpt || true

.PHONY: eco1-detail
eco1-detail: $(ECO_FLOW)/eco1_route.odb
