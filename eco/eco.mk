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
