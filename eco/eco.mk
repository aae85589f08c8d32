# First functional ECO on release 1.1
# Release 1.1's sources stay as they are. The ECO's RTL and bench changes are
# patches in eco/, applied here to a copy of rtl/ and tb/ with its own
# design.json, which the ECO's sign-off configuration reads.
ECO_BUILD ?= build/eco
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF = signoff run signoff/sesia_fcp_eco1.toml -D eco_build=$(ECO_BUILD) -D eco_src=$(ECO_SRC) -D start_db=$(ECO_START_DB)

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
ECO_CORES ?= 8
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

$(ECO_FLOW)/1_synth_yosys.v: $(ECO_STAMPS)/synth
	$(ECO_ORFS) clean_synth > /dev/null
	$(ECO_ORFS) synth 2>&1 | tee $(ECO_FLOW)/logs/synth.log > /dev/null
	cp $(ECO_SYNTH_RESULTS)/1_2_yosys.v $@

# The registers that both syntheses have keep the start's names, since the
# patched database keeps them and sign-off pairs registers by name: Yosys's
# type suffix follows the inferred reset (close_owed's changes), and run 15's
# sign-off found 16 registers without a partner until the names agreed.
$(ECO_FLOW)/1_synth.v: $(ECO_FLOW)/1_synth_yosys.v $(ECO_START_SYNTH) eco/flow/netlist.py
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_NETLIST) align --start $(ECO_START_SYNTH) --new $< --out $@ --report $(ECO_FLOW)/reports/eco1_align.rpt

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
# The start's parasitics are its views' SPEFs (make views), which equal
# sign-off's, so the ECO need not wait for the start's sign-off run.
ECO_START_SPEF_SS ?= $(dir $(ECO_START_DB))views/sesia_fcp_ss.spef
ECO_START_SPEF_FF ?= $(dir $(ECO_START_DB))views/sesia_fcp_ff.spef
ECO_ROUTE_RUNS = WC:SS:func WC:SS:shift BC:FF:func BC:FF:shift

$(ECO_STAMPS)/route: $(ECO_FLOW)/eco1_patch.odb $(ECO_FLOW)/reports/eco1_check.rpt eco/flow/route.tcl $(FLOW_SETTINGS) $(SDC_FILES) constraints/sesia_fcp_shift.sdc FORCE
	$(call eco_stamp,,$(ECO_START_SPEF_SS) $(ECO_START_SPEF_FF))

$(ECO_FLOW)/reports/eco1_route.rpt: $(ECO_STAMPS)/route
	rm -f $(ECO_FLOW)/eco1_no_access.txt
	for run in $(ECO_ROUTE_RUNS); do \
	  IFS=: read corner process mode <<< $$run; \
	  FLOW_BUILD=$(ECO_FLOW)/start_timing ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ROUTE_DB=$(ECO_START_DB) ECO_NETS= \
	    ECO_SPEF=$$( [ $$process = SS ] && echo $(ECO_START_SPEF_SS) || echo $(ECO_START_SPEF_FF) ) ECO_WRITE_DB= \
	    $(ECO_OPENROAD) eco/flow/route.tcl > $(ECO_FLOW)/logs/start_timing_$${corner}_$$mode.log 2>&1 || exit 1; \
	  FLOW_BUILD=$(ECO_FLOW) ECO_CORNER=$$corner ECO_MODE=$$mode ECO_ROUTE_DB=$(ECO_FLOW)/eco1_patch.odb \
	    ECO_NETS=$(ECO_FLOW)/eco1_nets.txt ECO_REMOVED_NETS=$(ECO_FLOW)/eco1_removed_nets.txt \
	    ECO_SPEF=$$( [ $$process = SS ] && echo $(ECO_START_SPEF_SS) || echo $(ECO_START_SPEF_FF) ) \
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

# Detailed routing
# The router works in a scratch session in which every net that the patch
# left alone is held as fixed special shapes (detail.tcl), so only the touched
# nets are routed, and their wires are then written into the patched database
# (splice.tcl). The stage fails on any router marker left, on a spliced wire
# that differs from the scratch session's, and on any other net whose wires
# differ from the start's (reports/eco1_wires.rpt).
$(ECO_FLOW)/start.def: $(ECO_STAMPS)/start eco/flow/start_def.tcl
	$(ECO_ENV) $(ECO_OPENROAD) eco/flow/start_def.tcl 2>&1 | tee $(ECO_FLOW)/logs/start_def.log > /dev/null

$(ECO_STAMPS)/detail: $(ECO_FLOW)/eco1_patch.odb $(ECO_FLOW)/reports/eco1_route.rpt eco/flow/detail_def.tcl \
    eco/flow/detail.tcl eco/flow/wires.tcl eco/flow/splice.tcl eco/flow/check_drc.tcl $(FLOW_SETTINGS) $(SDC_FILES) FORCE
	$(call eco_stamp)

$(ECO_FLOW)/eco1_route.odb: $(ECO_STAMPS)/detail $(ECO_FLOW)/start.def
	$(ECO_ENV) $(ECO_OPENROAD) eco/flow/detail_def.tcl 2>&1 | tee $(ECO_FLOW)/logs/detail_def.log > /dev/null
	rm -f $(ECO_FLOW)/eco1_neighbours.txt $(ECO_FLOW)/reports/eco1_detail_attempts.rpt
	for attempt in 1 2 3 4; do \
	  FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) eco/flow/detail.tcl 2>&1 | tee $(ECO_FLOW)/logs/detail_$$attempt.log > /dev/null || exit 1; \
	  markers=$$(grep -c "violation type" $(ECO_FLOW)/reports/eco1_route_drc.rpt || true); \
	  echo "attempt $$attempt: router markers $$markers" >> $(ECO_FLOW)/reports/eco1_detail_attempts.rpt; \
	  cp $(ECO_FLOW)/reports/eco1_detail.rpt $(ECO_FLOW)/reports/eco1_detail_$$attempt.rpt; \
	  if [ "$$markers" != 0 ]; then \
	    grep -o "net:[^ ]*" $(ECO_FLOW)/reports/eco1_route_drc.rpt | sed 's/^net://' | sort -u >> $(ECO_FLOW)/eco1_neighbours.txt; \
	  else \
	    FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) eco/flow/splice.tcl 2>&1 | tee $(ECO_FLOW)/logs/splice_$$attempt.log > /dev/null || exit 1; \
	    FLOW_BUILD=$(ECO_FLOW) $(ECO_OPENROAD) eco/flow/check_drc.tcl 2>&1 | tee $(ECO_FLOW)/logs/check_drc_$$attempt.log > /dev/null || exit 1; \
	    echo -n "attempt $$attempt: " >> $(ECO_FLOW)/reports/eco1_detail_attempts.rpt; \
	    $(ECO_NETLIST) markers --report $(ECO_FLOW)/reports/eco1_check_drc.rpt --rerouted $(ECO_FLOW)/eco1_rerouted.txt \
	      --out $(ECO_FLOW)/eco1_neighbours.txt --summary $(ECO_FLOW)/reports/eco1_detail_attempts.rpt && break; \
	  fi; \
	  [ $$attempt -lt 4 ] || { echo "eco1-detail: markers left after 4 attempts"; exit 1; }; \
	done
	$(ECO_NETLIST) wires --start $(ECO_FLOW)/start.def --new $(ECO_FLOW)/eco1_route.def --scratch $(ECO_FLOW)/eco1_scratch.def \
	  --nets $(ECO_FLOW)/eco1_nets.txt --rerouted $(ECO_FLOW)/eco1_rerouted.txt --report $(ECO_FLOW)/reports/eco1_wires.rpt

.PHONY: eco1-detail
eco1-detail: $(ECO_FLOW)/eco1_route.odb

# Repair, fill and GDS
# The flow's own ECO passes (flow/eco.tcl: extraction, then setup, slew and
# hold at SS, hold at FF, and hold in shift mode, by flavour swaps that keep
# every footprint and wire) and its fill stage (flow/finish.tcl) run on the
# routed patch in a folder of their own, as the flow runs them on its routed
# database; the GDS comes from the flow's GDS recipe.
ECO_FINAL = $(ECO_FLOW)/final
ECO_FINAL_OPENROAD = FLOW_BUILD=$(ECO_FINAL) $(ECO_OPENROAD)

$(ECO_STAMPS)/repair: $(ECO_FLOW)/eco1_route.odb flow/eco.tcl $(FLOW_SETTINGS) $(SDC_FILES) constraints/sesia_fcp_shift.sdc FORCE
	$(call eco_stamp)

$(ECO_FINAL)/eco.odb: $(ECO_STAMPS)/repair
	mkdir -p $(ECO_FINAL)/reports
	cp $(ECO_FLOW)/eco1_route.odb $(ECO_FINAL)/route.odb
	for pass in EXTRACT WC BC SHIFT_WC SHIFT_BC CHECK; do \
	  ECO_PASS=$$pass $(ECO_FINAL_OPENROAD) flow/eco.tcl 2>&1 | tee $(ECO_FLOW)/logs/repair_$$pass.log > /dev/null || exit 1; \
	done
	cp $(ECO_FINAL)/eco_SHIFT_BC.odb $@

.PHONY: eco1-repair
eco1-repair: $(ECO_FINAL)/eco.odb

$(ECO_STAMPS)/finish: $(ECO_FINAL)/eco.odb flow/finish.tcl scripts/def_path_ends.py $(FLOW_SETTINGS) FORCE
	$(call eco_stamp)

$(ECO_FINAL)/6_final.odb: $(ECO_STAMPS)/finish
	$(ECO_FINAL_OPENROAD) flow/finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/finish.log > /dev/null
	python3 scripts/def_path_ends.py $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef $(ECO_FINAL)/6_final.router.def \
	  $(ECO_FINAL)/orfs/results/asap7/sesia_fcp/base/6_final.def | tee -a $(ECO_FLOW)/logs/finish.log

$(ECO_FINAL)/6_final.gds: $(ECO_FINAL)/6_final.odb
	mkdir -p $(ECO_FINAL)/orfs/logs/asap7/sesia_fcp/base
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_FINAL)/orfs \
	  NUM_CORES=$(ECO_CORES) $(GDS_VARIABLES) do-gds 2>&1 | tee $(ECO_FLOW)/logs/gds.log > /dev/null
	cp $(ECO_FINAL)/orfs/results/asap7/sesia_fcp/base/6_final.gds $@

.PHONY: eco1-finish eco1-gds
eco1-finish: $(ECO_FINAL)/6_final.odb
eco1-gds: $(ECO_FINAL)/6_final.gds

# Frozen table
# signoff/sesia_fcp_eco1_frozen.toml is written from the patch stage's lists;
# eco1-frozen fails when the committed table differs from the one this build
# writes, and eco1-frozen-write renews the committed one.
.PHONY: eco1-frozen eco1-frozen-write
eco1-frozen: $(ECO_FINAL)/6_final.odb
	python3 eco/flow/frozen.py --flow $(ECO_FLOW) --out $(ECO_FLOW)/sesia_fcp_eco1_frozen.toml \
	  --check signoff/sesia_fcp_eco1_frozen.toml

eco1-frozen-write: $(ECO_FINAL)/6_final.odb
	python3 eco/flow/frozen.py --flow $(ECO_FLOW) --out signoff/sesia_fcp_eco1_frozen.toml

# Views of the ECO, as release 1.1's, committed in handoff_eco1/
ECO_VIEWS = $(MAKE) --no-print-directory VIEWS_DB=$(ECO_FINAL)/6_final.odb VIEWS_DIR=$(ECO_FLOW)/views \
  VIEWS_SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt VIEWS_SCAN_SOURCE="the first ECO's patch stage (eco/flow/patch.tcl)" \
  VIEWS_SIGNOFF_REPORT=$(ECO_SIGNOFF_DIR)/report.json HANDOFF_DIR=handoff_eco1

.PHONY: eco1-views eco1-handoff
eco1-views: $(ECO_FINAL)/6_final.gds
	$(ECO_VIEWS) -j $(VIEWS_JOBS) views

eco1-handoff: $(ECO_FINAL)/6_final.gds
	$(ECO_VIEWS) handoff

# Sign-off of the ECO and the project's own checks on it
ECO_SIGNOFF_DIR ?= build/signoff-eco1
ECO_CHECKS = $(MAKE) --no-print-directory CHECKS_BUILD=build/checks-eco1 CHECK_DB=$(ECO_FINAL)/6_final.odb \
  FOUR_STATE_DESIGN=$(ECO_SRC)/design.json FOUR_STATE_DIR=build/checks-eco1/four_state
ECO_OWN_CHECK_STEPS = check-floorplan-final check-vt-share check-vt-share-negative \
  check-clock-skew check-clock-skew-negative \
  check-scan-shift check-scan-shift-negative-swap check-scan-shift-negative-flag \
  four-state four-state-negative

.PHONY: eco1-own-checks
eco1-own-checks:
	@mkdir -p $(CI_LOGS)
	$(call run_steps,$(ECO_OWN_CHECK_STEPS),eco1_own,$(ECO_CHECKS) SCAN_NETLIST=$(ECO_FINAL)/6_final.v \
	  SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.rpt CLOCK_SKEW_SPEF_SS=$(ECO_SIGNOFF_DIR)/parasitics/SS.spef \
	  CLOCK_SKEW_SPEF_FF=$(ECO_SIGNOFF_DIR)/parasitics/FF.spef,eco1_)
	@awk '{ print $$1 " passed, " $$2 " failed" } END { exit $$2 != 0 }' $(CI_LOGS)/eco1_own.count

.PHONY: eco1-signoff
eco1-signoff: eco-src $(ECO_FINAL)/6_final.gds
	@status=0; $(ECO_VIEWS) -j $(VIEWS_JOBS) views || status=1; \
	  $(MAKE) --no-print-directory eco1-frozen || status=1; \
	  $(ECO_SIGNOFF) $(SIGNOFF_ARGS) --out $(ECO_SIGNOFF_DIR) -j $(ROUTE_CORES) || status=$$?; \
	  $(MAKE) --no-print-directory eco1-own-checks || status=1; exit $$status

# Negative cases of the ECO's own checks
# The frozen table check must fail on a committed table that lacks one name,
# and the wire comparison on a scratch DEF in which one spliced net's route moved.
.PHONY: eco1-frozen-negative eco1-wires-negative
eco1-frozen-negative: $(ECO_FINAL)/6_final.odb
	@mkdir -p $(ECO_FLOW)/negative
	grep -v '"u_egress/drain_count\[1\]' signoff/sesia_fcp_eco1_frozen.toml > $(ECO_FLOW)/negative/frozen.toml
	@! cmp -s signoff/sesia_fcp_eco1_frozen.toml $(ECO_FLOW)/negative/frozen.toml
	@if python3 eco/flow/frozen.py --flow $(ECO_FLOW) --out $(ECO_FLOW)/negative/frozen_written.toml \
	    --check $(ECO_FLOW)/negative/frozen.toml > $(ECO_FLOW)/negative/frozen.log 2>&1; then \
	  echo "frozen.py passed on a table without u_egress/drain_count[1]"; exit 1; fi
	@grep '^frozen: .* differs' $(ECO_FLOW)/negative/frozen.log
	@echo "frozen.py failed as it must"

eco1-wires-negative: $(ECO_FLOW)/eco1_route.odb
	@mkdir -p $(ECO_FLOW)/negative
	python3 tests/cases/def_move_route.py --def $(ECO_FLOW)/eco1_scratch.def --nets $(ECO_FLOW)/eco1_nets.txt \
	  --out $(ECO_FLOW)/negative/scratch.def
	@if $(ECO_NETLIST) wires --start $(ECO_FLOW)/start.def --new $(ECO_FLOW)/eco1_route.def \
	    --scratch $(ECO_FLOW)/negative/scratch.def --nets $(ECO_FLOW)/eco1_nets.txt --rerouted $(ECO_FLOW)/eco1_rerouted.txt \
	    --report $(ECO_FLOW)/negative/wires.rpt > $(ECO_FLOW)/negative/wires.log 2>&1; then \
	  echo "the wire comparison passed on a moved route"; exit 1; fi
	@grep 'wires: 1 spliced nets differ' $(ECO_FLOW)/negative/wires.log
	@echo "the wire comparison failed as it must"

# Layout picture of the ECO's final database, with the patch's cells marked
.PHONY: eco1-picture
eco1-picture: $(ECO_FINAL)/6_final.odb
	LAYOUT_DB=$(ECO_FINAL)/6_final.odb LAYOUT_PNG=$(ECO_FLOW)/eco1_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit eco/flow/picture.tcl 2>&1 | tee $(ECO_FLOW)/logs/picture.log | grep '^picture:'
