# Change order: the ECO revision's source, bench and model, and its layout on the base database

ECO_BASE ?= build/flow
ECO_BUILD ?= build/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_SOURCE_JSON = $(ECO_SOURCE)/design.json
ECO_BENCH = $(ECO_BUILD)/bench
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/bench.patch

# The base is named by its absolute path, which matches none of the Makefile's targets, so that an ECO
# target never rebuilds the signed-off layout when a base source is newer than it.
ECO_BASE_DIR = $(abspath $(ECO_BASE))
ECO_VIEWS = $(ECO_BASE_DIR)/views
ECO_BASE_DB = $(ECO_BASE_DIR)/layout/10_eco.odb
ECO_BASE_DEF = $(ECO_BASE_DIR)/layout/final.def
ECO_BASE_NETLIST = $(ECO_BASE_DIR)/layout/final.v
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/$(TOP).v
ECO_LAYOUT = $(ECO_BUILD)/layout
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_EDITS = $(ECO_BUILD)/patch/edits.txt
ECO_UNITS = $(ECO_BUILD)/units
ECO_UNIT_NAMES = pbr_history_rule pbr_history_fields
ECO_UNIT_NETLISTS = $(ECO_UNIT_NAMES:%=$(ECO_UNITS)/%.v)
ECO_FINAL = $(ECO_LAYOUT)/final
ECO_SIGNOFF = build/signoff/$(TOP)_eco
# The change order's constraints add the history rule's two-cycle path to the base revision's.
ECO_FUNC_SDC = $(FUNC_SDC) constraints/$(TOP)_eco.sdc
ECO_SHIFT_SDC = $(SHIFT_SDC) constraints/$(TOP)_eco.sdc
ECO_COMMON = flow/open.tcl flow/settings.tcl $(ECO_FUNC_SDC)
CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# The sub-makes take the base's views as they are (-o), so that an ECO build never rewrites them. They
# build into ECO_BUILD with the Makefile's own rules, so ECO_INNER keeps this file's rules for the same
# files out of them.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_VIEWS)/stamp BUILD=$(ECO_BUILD) VIEWS=$(ECO_VIEWS) ECO_INNER=1

# patched RTL files, in the shell, and at parse time for prerequisites (empty until the copy exists)
ECO_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_SOURCE_JSON)
ECO_SOURCES = $$($(ECO_FILES))
ECO_SOURCE_FILES = $(shell $(ECO_FILES) 2>/dev/null)

.PHONY: eco-source eco-cases eco-bench eco-bench-stale eco-model-check eco-change eco-final eco-equivalence \
	eco-equivalence-bad eco-proof-final eco-proof-changed eco-counts eco-scan-sim

# Patched copy of the base revision's RTL, bench, model and cases. It is built beside the copy and
# then taken over file by file where the content differs, so that a file whose content stays keeps its
# date and the synthesis and layout behind it are not redone.
ECO_STAGING = $(ECO_SOURCE).new

eco-source:
	rm -rf $(ECO_STAGING)
	mkdir -p $(ECO_STAGING)/tests
	cp -r rtl tb model design.json $(ECO_STAGING)/
	cp -r tests/cases $(ECO_STAGING)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -F0 -d $(ECO_STAGING) < $$patch || exit 1; done
	cp eco/tb/*.svh $(ECO_STAGING)/tb/
	python3 eco/design_json.py $(ECO_STAGING) $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	rsync -r --checksum --delete $(ECO_STAGING)/ $(ECO_SOURCE)/
	rm -rf $(ECO_STAGING)

$(ECO_SOURCE_JSON): $(ECO_PATCHES) eco/design_json.py
	$(MAKE) --no-print-directory eco-source

# The change order's cases live in tests/cases beside the base's, and only the patched generator
# writes them.
ECO_CASES = history history_burst history_weak

eco-cases: eco-source
	python3 $(ECO_SOURCE)/model/gen_cases.py --out tests/cases $(ECO_CASES)

# every run of the ECO bench on the patched RTL, four-state
ECO_RUNS = python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))'
ECO_SIM_SOURCES = python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); b = d["bench"]; \
	print(" ".join(d["files"] + b["files"] + ["-I" + i for i in b["inc"]]))'

eco-bench: eco-source
	@mkdir -p $(ECO_BENCH)
	rm -f $(ECO_BENCH)/*.log
	$(ECO_RUNS) $(ECO_SOURCE_JSON) > $(ECO_BENCH)/runs.txt
	sources="$$($(ECO_SIM_SOURCES) $(ECO_SOURCE_JSON))"; \
	status=0; \
	while read -r run; do \
		name=$$(echo "$$run" | sed -e 's/ +cases=[^ ]*//' -e 's/+//g' -e 's/ /,/g'); \
		$(call SIMULATE,foreshore_pbr_tb,$(SRAM_MODELS) $$sources $$run +period_ns=10) \
			> $(ECO_BENCH)/$$name.log 2>&1 < /dev/null; \
		if tail -n 3 $(ECO_BENCH)/$$name.log | grep -q "^BENCH PASS" && ! grep -q "BENCH FAIL" $(ECO_BENCH)/$$name.log; then \
			echo "eco-bench: $$name: pass"; \
		else \
			echo "eco-bench: $$name: fail"; grep -m 3 "ERROR\|error" $(ECO_BENCH)/$$name.log; status=1; \
		fi; \
	done < $(ECO_BENCH)/runs.txt; \
	exit $$status

# The history burst on a copy whose verdict takes the history rule's result of the tone before. The burst
# is part of the host run, ahead of the history case, and the target passes only when that run fails with
# wrong REJECT words between the burst's first and last lines.
ECO_STALE = $(ECO_BUILD)/stale
ECO_STALE_LOG = $(ECO_STALE)/bench/host.log
ECO_STALE_BURST = $(ECO_STALE)/bench/history_burst.log

eco-bench-stale:
	$(MAKE) --no-print-directory eco-source ECO_BUILD=$(ECO_STALE)
	patch -p1 -s -F0 -d $(ECO_STALE)/source < eco/stale_rule.patch
	@mkdir -p $(ECO_STALE)/bench
	sources="$$($(ECO_SIM_SOURCES) $(ECO_STALE)/source/design.json)"; \
	run="$$($(ECO_RUNS) $(ECO_STALE)/source/design.json | grep -e '^+test=host +case=history[, ]')"; \
	test -n "$$run" || { echo "eco-bench-stale: no host run with the history case"; exit 1; }; \
	$(call SIMULATE,foreshore_pbr_tb,$(SRAM_MODELS) $$sources $$run +period_ns=10) \
		> $(ECO_STALE_LOG) 2>&1 < /dev/null; \
	sed -n '/^CHECK case  *history_burst: /,/^CHECK history_burst STATUS /p' $(ECO_STALE_LOG) > $(ECO_STALE_BURST); \
	if grep -q "^BENCH FAIL" $(ECO_STALE_LOG) && \
			grep -q "queue stream word [0-9]*: expected REJECT" $(ECO_STALE_BURST); then \
		echo "eco-bench-stale: history_burst: fails on the stale rule"; \
		grep -m 3 "queue stream word [0-9]*: expected REJECT" $(ECO_STALE_BURST); \
		echo "$$(grep -c 'queue stream word' $(ECO_STALE_BURST)) wrong queue words and $$(grep -c 'ERROR' $(ECO_STALE_BURST)) errors in the burst"; \
		grep "mismatches in test" $(ECO_STALE_LOG); \
	else \
		echo "eco-bench-stale: history_burst: did not fail on the stale rule"; \
		tail -n 5 $(ECO_STALE_LOG); exit 1; \
	fi

# the patched model's self-test, which also replays every case of the ECO revision
eco-model-check: eco-source
	cd $(ECO_SOURCE) && python3 model/test_model.py

eco-change: $(ECO_FINAL).v $(ECO_BUILD)/base.def

# the base revision's sign-off layout, where the frozen check starts
$(ECO_BUILD)/base.def: $(ECO_BASE_DEF)
	@mkdir -p $(@D)
	cp $< $@

ifndef ECO_INNER
# Synthesis of the patched RTL with the project's own script and settings. The copy's design.json is
# only needed to exist, since it also lists the bench runs, which the netlist does not depend on.
$(ECO_NETLIST): $(ECO_SOURCE_FILES) $(FUNC_SDC) tools/synth.tcl | $(ECO_SOURCE_JSON)
	$(ECO_MAKE) synthesis SOURCES="$(ECO_SOURCES)"

# the change order's two units, mapped to cells by hand
$(ECO_UNIT_NETLISTS) &: eco/units.py
	python3 eco/units.py --out $(ECO_UNITS)

# clock slew at each leaf of the base at tt, so that new registers go onto leaves with room
ECO_LEAVES = $(ECO_BUILD)/patch/leaves.tsv
$(ECO_LEAVES): $(ECO_BASE_DEF) flow/eco_leaves.tcl flow/open_layout.tcl
	@mkdir -p $(@D)
	env MACRO_VIEWS=$(ECO_VIEWS) LEAVES_DEF=$(ECO_BASE_DEF) LEAVES_OUT=$@ $(TIMING_REPORT) flow/eco_leaves.tcl \
		> $(@D)/leaves.log 2>&1 || { tail -20 $(@D)/leaves.log; exit 1; }
	grep -h "eco leaves:" $(@D)/leaves.log

# edit list: the units and the gates that join them to the base, checked against the whole changed RTL
$(ECO_EDITS): $(ECO_NETLIST) $(ECO_UNIT_NETLISTS) eco/joins.py $(ECO_BASE_NETLIST) $(ECO_BASE_DEF) scripts/eco_patch.py \
		$(ECO_LEAVES)
	@mkdir -p $(@D)
	python3 scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --base-def $(ECO_BASE_DEF) --target $(ECO_NETLIST) \
		--units $(foreach unit,$(ECO_UNIT_NAMES),$(unit)=$(ECO_UNITS)/$(unit).v) --joins eco/joins.py \
		--liberty $(CELL_LIBERTY) $(wildcard $(ECO_VIEWS)/*.lib) --settings flow/settings.tcl --leaves $(ECO_LEAVES) \
		--held $(EQ_HELD) --dropped $(EQ_DROPPED) --edits $@ \
		> $(@D)/patch.log 2>&1 || { tail -20 $(@D)/patch.log; exit 1; }
	cat $(@D)/patch.log

# the edits on the base database, placed beside their connections and routed incrementally
$(ECO_LAYOUT)/11_eco_change.odb: $(ECO_EDITS) $(ECO_BASE_DB) flow/eco_change.tcl $(ECO_REPAIR_HOOK) $(ECO_COMMON)
	@mkdir -p $(ECO_LAYOUT) $(ECO_REPORTS)
	env MACRO_VIEWS=$(ECO_VIEWS) THREADS=$(THREADS) STAGE_REPORTS=$(ECO_REPORTS) FLOW_SDC="$(ECO_FUNC_SDC)" \
		CLOCK_TREE_BUILT=1 ECO_EDITS=$(ECO_EDITS) ECO_SDC=constraints/$(TOP)_eco.sdc ECO_REPAIR_HOOK=$(ECO_REPAIR_HOOK) \
		STAGE_IN=$(ECO_BASE_DB) STAGE_OUT=$@ \
		$(PLACE_AND_ROUTE) flow/eco_change.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	$(ROUTE_SUMMARY) $(basename $@).log
	grep -h "^eco change" $(basename $@).log

# routed netlists, extracted timing and reports, as for the base
$(ECO_FINAL).v: $(ECO_LAYOUT)/11_eco_change.odb flow/finish.tcl $(ECO_COMMON)
	cp $(ECO_LAYOUT)/11_eco_change.def $(ECO_FINAL).def
	env MACRO_VIEWS=$(ECO_VIEWS) THREADS=$(THREADS) STAGE_REPORTS=$(ECO_REPORTS) FLOW_SDC="$(ECO_FUNC_SDC)" \
		CLOCK_TREE_BUILT=1 STAGE_IN=$< STAGE_OUT=$@ \
		$(PLACE_AND_ROUTE) flow/finish.tcl > $(ECO_FINAL).log 2>&1 || { tail -20 $(ECO_FINAL).log; exit 1; }
	cat $(ECO_REPORTS)/final_slack.rpt

eco-final: $(ECO_FINAL).gds
$(ECO_FINAL).gds: $(ECO_FINAL).v flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(ECO_FINAL).def --views $(ECO_VIEWS) --out $@
endif

# proof of the ECO netlist against the patched RTL, with the Makefile's reference and proof run in the
# ECO folder, guided by the stages of the ECO's synthesis
eco-equivalence: $(ECO_FINAL).v .WAIT eco-proof-final

# the same proof must refuse a copy of the ECO netlist in which the gate before one output is complemented
eco-equivalence-bad: $(ECO_FINAL).v .WAIT eco-proof-changed

eco-proof-final eco-proof-changed: BUILD = $(ECO_BUILD)
eco-proof-final eco-proof-changed: VIEWS = $(ECO_VIEWS)

eco-proof-final:
	$(ECO_MAKE) $(REFERENCE_V) SOURCES="$(ECO_SOURCES)"
	$(call prove,$(ECO_FINAL).v,$(EQUIVALENCE_DIR)/netlist)

eco-proof-changed:
	$(ECO_MAKE) $(REFERENCE_V) SOURCES="$(ECO_SOURCES)"
	$(call refute_changed_gate,$(ECO_FINAL).v,the ECO netlist)

# cell counts of the change, from the frozen check of the ECO's sign-off run
eco-counts:
	python3 scripts/eco_counts.py $(ECO_SIGNOFF)/report.json

# scan shift through every chain of the ECO netlist, in which one engine chain holds the new flops
eco-scan-sim: $(ECO_FINAL).v
	$(MAKE) --no-print-directory scan-sim NETLIST_SIM=$(ECO_FINAL).v BUILD_SIM=$(ECO_BUILD)/sim
