# Foreshore-PBR: synthesis, layout to GDS, sign-off, pictures and the project's own checks

include tools/flow.mk

TOP = foreshore_pbr
BUILD ?= build/flow
SOURCES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC = constraints/$(TOP)_func.sdc constraints/$(TOP)_exceptions.sdc

VIEWS = $(BUILD)/views
SYNTH = $(BUILD)/synth
LAYOUT = $(BUILD)/layout
REPORTS = $(BUILD)/reports
NETLIST = $(SYNTH)/$(TOP).v
PLACED = $(LAYOUT)/6_detail_place
ROUTED = $(LAYOUT)/9_route
ECO = $(LAYOUT)/10_eco
FINAL = $(LAYOUT)/final
PYTHON_EXE ?= python3

export FLOW_HOME PDK_ROOT
LAYOUT_ENV = MACRO_VIEWS=$(VIEWS) THREADS=$(THREADS) STAGE_REPORTS=$(REPORTS) FLOW_SDC="$(FUNC_SDC)"

# One layout stage: $(call stage,script,input,output[,more environment])
define stage
	@mkdir -p $(LAYOUT) $(REPORTS)
	env $(LAYOUT_ENV) $4 STAGE_IN=$2 STAGE_OUT=$3 $(PLACE_AND_ROUTE) $1 > $(basename $3).log 2>&1 \
		|| { tail -20 $(basename $3).log; exit 1; }
endef

readme-picture: doc/images/layout.png

include eco/eco.mk

.PHONY: model-check readme-picture all synthesis floorplan power-grid scan-swap global-place scan-stitch place routability \
	clock-tree global-route route eco final gds layout-picture \
	picture power-sources early floorplan-check floorplan-check-bad utilization utilization-bad clock-report \
	clock-report-bad ci signoff clean-flow lane-checks rq-guard-proof rq-guard-proof-bad

all: gds picture floorplan-check

# macro views for the flow's run time
$(VIEWS)/stamp: flow/macro_views.py
	python3 flow/macro_views.py $(VIEWS)
	touch $@

# synthesis
synthesis: $(NETLIST)
$(NETLIST): $(SOURCES) $(FUNC_SDC) tools/synth.tcl $(VIEWS)/stamp
	$(if $(SOURCES),,$(error design.json names no RTL files, and SOURCES is empty))
	@mkdir -p $(SYNTH)
	env SYNTH_SOURCES="$(SOURCES)" SYNTH_SDC="$(FUNC_SDC)" SYNTH_OUT=$(SYNTH) MACRO_VIEWS=$(VIEWS) THREADS=$(THREADS) \
		$(SYNTHESIZE) tools/synth.tcl > $(SYNTH)/synth.log 2>&1 || { tail -20 $(SYNTH)/synth.log; exit 1; }
	$(SYNTH_SUMMARY) $(SYNTH)/synth.log

# place and route, stage by stage
LAYOUT_COMMON = flow/open.tcl flow/settings.tcl $(FUNC_SDC) $(VIEWS)/stamp

floorplan: $(LAYOUT)/1_floorplan.odb
$(LAYOUT)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl $(LAYOUT_COMMON)
	$(call stage,flow/floorplan.tcl,$<,$@)

power-grid: $(LAYOUT)/2_pdn.odb
$(LAYOUT)/2_pdn.odb: $(LAYOUT)/1_floorplan.odb flow/pdn.tcl $(LAYOUT_COMMON)
	$(call stage,flow/pdn.tcl,$<,$@)

scan-swap: $(LAYOUT)/3_scan_swap.odb
$(LAYOUT)/3_scan_swap.odb: $(LAYOUT)/2_pdn.odb flow/scan_swap.tcl $(LAYOUT_COMMON)
	$(call stage,flow/scan_swap.tcl,$<,$@)
	grep -h "scan swap:" $(basename $@).log

global-place: $(LAYOUT)/4_global_place.odb
$(LAYOUT)/4_global_place.odb: $(LAYOUT)/3_scan_swap.odb flow/global_place.tcl $(LAYOUT_COMMON)
	$(call stage,flow/global_place.tcl,$<,$@)

scan-stitch: $(LAYOUT)/5_scan_stitch.odb
$(LAYOUT)/5_scan_stitch.odb: $(LAYOUT)/4_global_place.odb flow/scan_stitch.tcl $(LAYOUT_COMMON)
	$(call stage,flow/scan_stitch.tcl,$<,$@)
	grep -h "scan chain\|scan stitch:" $(basename $@).log

place: $(PLACED).odb
$(PLACED).odb: $(LAYOUT)/5_scan_stitch.odb flow/detail_place.tcl $(LAYOUT_COMMON)
	$(call stage,flow/detail_place.tcl,$<,$@)
	cat $(REPORTS)/place_slack.rpt

# netlist of the placed design, for the equivalence check before routing
$(PLACED).v: $(PLACED).odb flow/netlist.tcl
	env STAGE_IN=$< STAGE_OUT=$@ $(PLACE_AND_ROUTE) flow/netlist.tcl > $(LAYOUT)/placed_netlist.log 2>&1 \
		|| { tail -20 $(LAYOUT)/placed_netlist.log; exit 1; }

# clock trees, and the SDC read again with them built
clock-tree: $(LAYOUT)/7_clock_tree.odb
$(LAYOUT)/7_clock_tree.odb: $(PLACED).odb flow/clock_tree.tcl $(LAYOUT_COMMON)
	$(call stage,flow/clock_tree.tcl,$<,$@)
	cat $(REPORTS)/cts_slack.rpt

global-route: $(LAYOUT)/8_global_route.odb
$(LAYOUT)/8_global_route.odb: $(LAYOUT)/7_clock_tree.odb flow/global_route.tcl $(LAYOUT_COMMON)
	$(call stage,flow/global_route.tcl,$<,$@,CLOCK_TREE_BUILT=1)
	grep -h -A9 "Final congestion report" $(basename $@).log
	cat $(REPORTS)/groute_slack.rpt

route: $(ROUTED).odb
$(ROUTED).odb: $(LAYOUT)/8_global_route.odb flow/detail_route.tcl $(LAYOUT_COMMON)
	$(call stage,flow/detail_route.tcl,$<,$@,CLOCK_TREE_BUILT=1)
	$(ROUTE_SUMMARY) $(basename $@).log

# repair of the routed design on its extracted wires, with an incremental route
eco: $(ECO).odb
$(ECO).odb: $(ROUTED).odb flow/eco.tcl $(LAYOUT_COMMON)
	$(call stage,flow/eco.tcl,$<,$@,CLOCK_TREE_BUILT=1)
	$(ROUTE_SUMMARY) $(basename $@).log
	grep -h "eco round" $(basename $@).log

# the routed netlist, extracted timing and final reports; the repaired DEF is the sign-off's layout
final: $(FINAL).v
$(FINAL).v: $(ECO).odb flow/finish.tcl $(LAYOUT_COMMON)
	cp $(ECO).def $(FINAL).def
	$(call stage,flow/finish.tcl,$<,$@,CLOCK_TREE_BUILT=1)
	cat $(REPORTS)/final_slack.rpt

gds: $(FINAL).gds
$(FINAL).gds: $(FINAL).v flow/gds.py
	$(PYTHON_EXE) flow/gds.py --def $(FINAL).def --views $(VIEWS) --out $@

# routability of the placement, from a global route that is not kept
routability: $(REPORTS)/place_congestion.rpt
$(REPORTS)/place_congestion.rpt: $(PLACED).odb flow/route_estimate.tcl
	$(call stage,flow/route_estimate.tcl,$<,$(LAYOUT)/route_estimate.odb)
	grep -h -A9 "Final congestion report" $(LAYOUT)/route_estimate.log
	$(ROUTE_HOTSPOT) $(LAYOUT)/route_estimate.log || true

# pictures of the placement and of its routing demand
picture: $(REPORTS)/placed.png
$(REPORTS)/placed.png: $(PLACED).odb flow/image.tcl
	env MACRO_VIEWS=$(VIEWS) IMAGE_DEF=$(PLACED).def IMAGE_OUT=$@ IMAGE_CONGESTION=$(REPORTS)/placed_rudy.png \
		IMAGE_WIDTH=1600 $(DRAW_LAYOUT) flow/image.tcl > $(LAYOUT)/image.log 2>&1 || { tail -20 $(LAYOUT)/image.log; exit 1; }

# picture of the routed layout, drawn from the GDS
layout-picture: $(REPORTS)/layout.png
$(REPORTS)/layout.png: $(FINAL).gds flow/gds_image.py
	$(PYTHON_EXE) flow/gds_image.py --gds $< --out $@

# the README's small picture, committed: the layout picture scaled down
doc/images/layout.png: $(REPORTS)/layout.png
	@mkdir -p doc/images
	convert $< -resize 640x640 $@

# IR-drop feed points for the sign-off configurations, from the met4 supply pins of the grid
power-sources: $(LAYOUT)/2_pdn.odb flow/power_sources.tcl
	$(call stage,flow/power_sources.tcl,$<,$(LAYOUT)/power_sources.odb)
	sed -i '/^# Feed points for IR drop/,$$d' signoff/$(TOP).common.toml
	echo "# Feed points for IR drop, made by 'make power-sources' from the met4 supply pins" >> signoff/$(TOP).common.toml
	cat $(REPORTS)/power_sources.toml >> signoff/$(TOP).common.toml
	$(SIGNOFF) validate signoff/$(TOP).toml
	$(SIGNOFF) validate signoff/$(TOP)_eco.toml

# constraints and taps of the placed design, by the sign-off command
early: $(PLACED).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED).def

# floorplan, scan and layer targets of the routed design
floorplan-check: $(FINAL).v
	python3 scripts/check_floorplan.py --def $(FINAL).def --settings flow/settings.tcl --views $(VIEWS)

# the same check must refuse a deliberately bad floorplan, for the faults planted in it
floorplan-check-bad: $(VIEWS)/stamp
	@mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad/bad.def --settings flow/settings.tcl \
		--views $(VIEWS) > $(BUILD)/floorplan_bad.log 2>&1
	cat $(BUILD)/floorplan_bad.log
	grep -q "floorplan check: fail" $(BUILD)/floorplan_bad.log
	grep -q "u_tone_bank\[0\].u_macro is 30.0 um from the west die edge" $(BUILD)/floorplan_bad.log
	grep -q "pin tone_valid is not on an inner edge of the notch" $(BUILD)/floorplan_bad.log
	grep -q "pin hsel is on met5, above met4" $(BUILD)/floorplan_bad.log
	grep -q "runs into the notch" $(BUILD)/floorplan_bad.log
	grep -q "wires on met5, above met4" $(BUILD)/floorplan_bad.log
	grep -q "1 scan_in and 1 scan_out ports, the settings name 8 chains" $(BUILD)/floorplan_bad.log
	grep -q "scan chain 0 has 1 of its flops on hclk, the settings put it on eng_clk" $(BUILD)/floorplan_bad.log
	@echo "floorplan check refused the bad floorplan, as it must"

# measurements of a layout, the routed one unless DEF names another
DEF ?= $(FINAL).def
PARASITICS ?= build/signoff/$(TOP)/parasitics
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES = func shift
CLOCKS = $(REPORTS)/clocks

utilization: $(VIEWS)/stamp
	python3 scripts/measure_utilization.py --def $(DEF) --settings flow/settings.tcl --views $(VIEWS)

utilization-bad: $(VIEWS)/stamp
	@mkdir -p $(BUILD)
	! python3 scripts/measure_utilization.py --def tests/cases/floorplan_bad/bad.def --settings flow/settings.tcl \
		--views $(VIEWS) --pending /dev/null > $(BUILD)/utilization_bad.log 2>&1
	cat $(BUILD)/utilization_bad.log
	grep -q "UTILIZATION FAULT: utilization of the L is .*, not the specified 56%" $(BUILD)/utilization_bad.log
	@echo "utilization measurement refused the bad floorplan, as it must"

# One timing session: $(call clock_session,def,corner,mode,parasitics,pending,output stem)
define clock_session
env CLOCK_DEF=$1 CLOCK_CORNER=$2 CLOCK_MODE=$3 CLOCK_PARASITICS=$4 CLOCK_PENDING=$5 CLOCK_TABLE=$6.tsv \
		MACRO_VIEWS=$(VIEWS) $(TIMING_REPORT) scripts/clock_report.tcl > $6.log 2>&1
endef

# skew and insertion delay of each clock, a session for each corner and mode, on the sign-off's parasitics
clock-report: $(VIEWS)/stamp
	@mkdir -p $(CLOCKS)
	rm -f $(CLOCKS)/*.tsv $(REPORTS)/clock_report.tsv
	status=0; \
	for corner in $(CLOCK_CORNERS); do for mode in $(CLOCK_MODES); do \
		$(call clock_session,$(DEF),$$corner,$$mode,$(PARASITICS),signoff/pending,$(CLOCKS)/$$mode.$$corner) || status=1; \
		grep -h "^parasitics:\|^CLOCK\|^clock report" $(CLOCKS)/$$mode.$$corner.log; \
		grep -q "^clock report" $(CLOCKS)/$$mode.$$corner.log || tail -5 $(CLOCKS)/$$mode.$$corner.log; \
	done; done; \
	awk 'FNR > 1 || NR == 1' $(CLOCKS)/*.tsv > $(REPORTS)/clock_report.tsv; \
	column -t -s "$$(printf '\t')" $(REPORTS)/clock_report.tsv; \
	exit $$status

# the clock report must refuse the placed layout, whose clocks have no tree yet, in a copy in which
# the hclk registers and one SRAM clock pin are cut off from their ports
clock-report-bad: $(PLACED).odb
	@mkdir -p $(BUILD)
	sed -e 's/ *( u_hop.u_macro clk1 )//' -e 's/^    - hclk ( PIN hclk )/    - hclk_cut/' $(PLACED).def > $(BUILD)/clock_bad.def
	! $(call clock_session,$(BUILD)/clock_bad.def,ss_100C_1v60,func,none,/dev/null,$(BUILD)/clock_bad)
	grep -h "^CLOCK\|^clock report" $(BUILD)/clock_bad.log
	grep -q "CLOCK FAULT: eng_clk skew is .* at the registers, over 1.000 ns" $(BUILD)/clock_bad.log
	grep -q "CLOCK FAULT: eng_clk insertion delay is .*, over 6.000 ns" $(BUILD)/clock_bad.log
	grep -q "CLOCK FAULT: hclk reaches no register" $(BUILD)/clock_bad.log
	grep -q "CLOCK FAULT: SRAM clock pin u_hop.u_macro/clk1 is reached by no clock" $(BUILD)/clock_bad.log
	rm $(BUILD)/clock_bad.def
	@echo "clock report refused the layout without clock trees, as it must"

# equivalence of the flow's last netlist with the RTL in functional mode, with scan_en held low and the
# scan outputs, which the layout rewires, left out of both designs
NETLIST_EQ ?= $(FINAL).v
EQ_BUDGET ?= 600
EQ_CLOCKS = eng_clk hclk mdm_clk
EQ_HELD = scan_en=0
EQ_DROPPED = scan_out
EQUIVALENCE_DIR = $(BUILD)/equivalence
REFERENCE_V = $(EQUIVALENCE_DIR)/reference.v

.PHONY: equivalence equivalence-bad

$(REFERENCE_V): $(SOURCES) tools/reference.tcl $(VIEWS)/stamp
	@mkdir -p $(@D)
	env SYNTH_SOURCES="$(SOURCES)" MACRO_VIEWS=$(VIEWS) THREADS=$(THREADS) REFERENCE_OUT=$@ REFERENCE_DROP="$(EQ_DROPPED)" \
		$(REFERENCE) > $(@D)/reference.log 2>&1 || { tail -20 $(@D)/reference.log; exit 1; }

# One proof, guided by the stages of synthesis: $(call prove,netlist,folder)
define prove
rm -rf $2 && mkdir -p $2 && python3 scripts/drop_outputs.py $1 $2/netlist.v $(EQ_DROPPED) && \
	env EQ_WORK=$(BUILD) EQ_FOLDER=$2 EQ_SOURCE=$1 EQ_NETLIST=$2/netlist.v EQ_REFERENCE=$(REFERENCE_V) \
		EQ_HINTS=$(SYNTH)/stages EQ_CLOCKS="$(EQ_CLOCKS)" EQ_HELD="$(EQ_HELD)" EQ_BUDGET=$(EQ_BUDGET) \
		MACRO_VIEWS=$(VIEWS) THREADS=$(THREADS) $(EQUIVALENCE)
endef

equivalence: $(NETLIST_EQ) $(REFERENCE_V) $(NETLIST)
	$(call prove,$(NETLIST_EQ),$(EQUIVALENCE_DIR)/netlist)

# The proof must fail on a copy of a netlist in which the gate before one output is complemented:
# $(call refute_changed_gate,netlist,name in the message)
define refute_changed_gate
@mkdir -p $(EQUIVALENCE_DIR)
python3 scripts/change_gate.py $1 $(EQUIVALENCE_DIR)/changed.v --skip $(EQ_DROPPED)
! { $(call prove,$(EQUIVALENCE_DIR)/changed.v,$(EQUIVALENCE_DIR)/bad); } > $(EQUIVALENCE_DIR)/bad.log 2>&1
cat $(EQUIVALENCE_DIR)/bad.log
grep -q "^equivalence: differs" $(EQUIVALENCE_DIR)/bad.log
@echo "equivalence check refused $2 with a changed gate, as it must"
endef

equivalence-bad: $(NETLIST_EQ) $(REFERENCE_V) $(NETLIST)
	$(call refute_changed_gate,$(NETLIST_EQ),the netlist)

# continuous integration: the sign-off command's quick groups, the model's checks and the benches on CPUs
# 8 to 14 while the flow runs on 0 to 7; then the layout group beside the proofs and simulations of the
# netlists, the change order's included. Each side writes its own log, which is printed once it ends.
CI_SIGNOFF = build/signoff/ci
CI_LOG = build/ci
CI_CPUS = 8-14
LAYOUT_CHECKS = placement,macros,grid,routing,antenna,parasitics,slack,electrical,sdc,constrained,exceptions

ci: floorplan-check-bad utilization-bad model-check
	@mkdir -p $(CI_LOG)
	status=0; \
	{ taskset -c $(CI_CPUS) $(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8 \
		--out $(CI_SIGNOFF)/function && \
	  $(MAKE) CPUS=$(CI_CPUS) lane-checks rq-guard-proof rq-guard-proof-bad checker-compare checker-compare-bad \
		reject-latency-bad eco-bench eco-bench-stale eco-operands-bad eco-model-check; } \
		> $(CI_LOG)/function.log 2>&1 & function=$$!; \
	$(MAKE) gds picture layout-picture early floorplan-check utilization || status=1; \
	wait $$function || status=1; \
	cat $(CI_LOG)/function.log; \
	[ $$status = 0 ] || exit 1; \
	$(MAKE) CPUS=$(CI_CPUS) equivalence equivalence-bad scan-sim reset-sim scan-sim-bad reset-sim-bad \
		eco-equivalence eco-equivalence-bad eco-scan-sim > $(CI_LOG)/netlist.log 2>&1 & netlist=$$!; \
	$(PINNED) $(SIGNOFF) run signoff/$(TOP).toml --only $(LAYOUT_CHECKS) -j 8 --out $(CI_SIGNOFF)/layout || status=1; \
	$(MAKE) clock-report PARASITICS=$(CI_SIGNOFF)/layout/parasitics || status=1; \
	$(MAKE) clock-report-bad || status=1; \
	wait $$netlist || status=1; \
	cat $(CI_LOG)/netlist.log; \
	exit $$status

# the whole sign-off from this checkout, then the project's own checks on the same layout; a failure of
# the command is reported after the own checks have run
# Both revisions from this checkout: the base layout, the change order on it, the sign-off command on
# each, the project's own checks and the hand-off views of both. The two sign-off runs go one after the
# other, since two of them side by side ran out of memory; the base revision's own
# checks and the views run beside the change order's sign-off. A failure is reported once all have
# run. A revision records its figures, which a new RTL freeze or change order leaves with no earlier
# run to match, when SIGNOFF_BASE_RECORD=--record or SIGNOFF_ECO_RECORD=--record is given.
SIGNOFF_JOBS ?= 8
SIGNOFF_BASE_RECORD ?=
SIGNOFF_ECO_RECORD ?=
signoff: gds
	$(MAKE) eco-change eco-final
	status=0; \
	$(SIGNOFF) run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_BASE_RECORD) > $(BUILD)/signoff.log 2>&1 || status=1; \
	cat $(BUILD)/signoff.log; \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ECO_RECORD) > $(ECO_BUILD)/signoff.log 2>&1 & eco=$$!; \
	$(MAKE) floorplan-check utilization clock-report scan-sim reset-sim lane-checks rq-guard-proof \
		checker-compare || status=1; \
	$(MAKE) eco-equivalence eco-scan-sim || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff HANDOFF_NAME=$(TOP)_eco HANDOFF_DB=$(abspath $(ECO_LAYOUT))/11_eco_change.odb \
		HANDOFF_GDS=$(abspath $(ECO_FINAL)).gds FUNC_SDC="$(ECO_FUNC_SDC)" SHIFT_SDC="$(ECO_SHIFT_SDC)" || status=1; \
	wait $$eco || status=1; \
	cat $(ECO_BUILD)/signoff.log; \
	$(MAKE) eco-counts || status=1; \
	exit $$status

# the reference model's self-test, which also replays every generated case
model-check:
	python3 model/test_model.py

clean-flow:
	rm -rf $(SYNTH) $(LAYOUT) $(REPORTS) $(VIEWS)

# The lane checks name signals inside the RTL, which the sign-off's bench may not do, since that bench
# also runs on netlists. They run here on the RTL alone: each lane's gated clock stays still while the
# MUSIC unit is idle, and every accumulate mode clears in the engine reset.
LANE_RUN = +test=reset_all +case=rank_one
BENCH_SOURCES = python3 -c 'import json; d = json.load(open("design.json")); b = d["bench"]; \
	print(" ".join(d["files"] + b["files"] + ["-I" + i for i in b["inc"]]))'

lane-checks:
	@mkdir -p $(BUILD_SIM)/lanes
	sources="$$($(BENCH_SOURCES))"; \
	$(call SIMULATE,foreshore_pbr_tb,-DPBR_TB_RTL_CHECKS $(SRAM_MODELS) $$sources $(LANE_RUN) +period_ns=10) \
		> $(BUILD_SIM)/lanes/lanes.log 2>&1 < /dev/null; status=$$?; \
	grep -h "lanes" $(BUILD_SIM)/lanes/lanes.log | tail -1; \
	if [ $$status = 0 ] && grep -q "^BENCH PASS" $(BUILD_SIM)/lanes/lanes.log \
		&& ! grep -q "BENCH FAIL" $(BUILD_SIM)/lanes/lanes.log; then \
		echo "lane-checks: pass"; \
	else \
		echo "lane-checks: fail (exit $$status), see $(BUILD_SIM)/lanes/lanes.log"; exit 1; \
	fi

# A mutant that clears bit 1 of the R*Q unit's rows_needed survives the bench, because the guard binds
# only at the first step of a path. The proof shows that issue_want is the same with that bit cleared in
# every reachable state, and the bad task, the property without the guard, must fail.
FORMAL ?= build/formal

rq-guard-proof:
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/rq_guard_proof tb/formal/rq_guard.sby proof > $(FORMAL)/rq_guard_proof.log 2>&1; \
	status=$$(cat $(FORMAL)/rq_guard_proof/status 2>/dev/null); \
	echo "rq-guard-proof: $${status:-no status}"; \
	case "$$status" in PASS*) ;; *) tail -5 $(FORMAL)/rq_guard_proof.log; exit 1 ;; esac

rq-guard-proof-bad:
	@mkdir -p $(FORMAL)
	sby -f -d $(FORMAL)/rq_guard_bad tb/formal/rq_guard.sby bad > $(FORMAL)/rq_guard_bad.log 2>&1; \
	status=$$(cat $(FORMAL)/rq_guard_bad/status 2>/dev/null); \
	echo "rq-guard-proof-bad: $${status:-no status}"; \
	case "$$status" in FAIL*) ;; *) echo "the property without the guard was not refuted"; exit 1 ;; esac

# gate-level simulations of a netlist: scan shift through every chain, and power-up reset in four states
NETLIST_SIM ?= $(LAYOUT)/final.v
BUILD_SIM ?= build/sim
SCAN_SIM = $(BUILD_SIM)/scan
RESET_SIM = $(BUILD_SIM)/reset
SRAM_MODELS = $(wildcard tb/models/*.v)

.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-rtl reset-sim-netlist reset-sim-bad

scan-sim:
	@mkdir -p $(SCAN_SIM)
	python3 scripts/scan_chains.py --netlist $(NETLIST_SIM) --settings flow/settings.tcl \
		--package $(SCAN_SIM)/foreshore_pbr_scan_netlist_pkg.sv --report $(SCAN_SIM)/chains.txt \
		|| { echo "scan-sim: fail: the netlist's chains could not be traced"; exit 1; }
	$(call SIMULATE,foreshore_pbr_scan_tb,$(SRAM_MODELS) $(SCAN_SIM)/foreshore_pbr_scan_netlist_pkg.sv \
		$(NETLIST_SIM) tb/scan/foreshore_pbr_scan_tb.sv) > $(SCAN_SIM)/scan_sim.log 2>&1; \
		bash scripts/sim_verdict.sh scan-sim $(SCAN_SIM)/scan_sim.log $$?

# the scan simulation must refuse a copy of the netlist with chain 6 cut in the middle
scan-sim-bad:
	@mkdir -p $(BUILD_SIM)/bad
	python3 scripts/spoil_netlist.py --netlist $(NETLIST_SIM) --settings flow/settings.tcl --cut-chain 6 \
		--out $(BUILD_SIM)/bad/scan_cut.v
	! $(MAKE) --no-print-directory scan-sim NETLIST_SIM=$(BUILD_SIM)/bad/scan_cut.v BUILD_SIM=$(BUILD_SIM)/bad \
		> $(BUILD_SIM)/bad/scan_sim.log 2>&1
	grep -h "^scan-sim: fail" $(BUILD_SIM)/bad/scan_sim.log
	grep -q "^scan-sim: fail: chain 6 does not return the pattern of scan_in\[6\]" $(BUILD_SIM)/bad/scan_sim.log
	grep -q "netlist trace: chain 6 stops after" $(BUILD_SIM)/bad/scan_sim.log
	! bash scripts/sim_verdict.sh scan-sim /dev/null 0 > $(BUILD_SIM)/bad/no_verdict.log
	grep -q "^scan-sim: fail: the simulator stopped (exit 0) without a verdict" $(BUILD_SIM)/bad/no_verdict.log
	@echo "scan-sim refused the netlist with a cut chain, and a run without a verdict, as it must"

reset-sim: reset-sim-rtl reset-sim-netlist

reset-sim-rtl:
	@mkdir -p $(RESET_SIM)
	$(call SIMULATE,foreshore_pbr_reset_tb,$(SRAM_MODELS) $(SOURCES) tb/reset/pbr_reset_probe_rtl.sv \
		tb/reset/foreshore_pbr_reset_tb.sv) > $(RESET_SIM)/reset_rtl.log 2>&1; \
		bash scripts/sim_verdict.sh reset-sim $(RESET_SIM)/reset_rtl.log $$?

reset-sim-netlist:
	@mkdir -p $(RESET_SIM)
	python3 scripts/reset_probe.py --netlist $(NETLIST_SIM) --out $(RESET_SIM)/pbr_reset_probe_netlist.sv \
		|| { echo "reset-sim: fail: the netlist's received bits could not be found"; exit 1; }
	$(call SIMULATE,foreshore_pbr_reset_tb,$(SRAM_MODELS) $(RESET_SIM)/pbr_reset_probe_netlist.sv $(NETLIST_SIM) \
		tb/reset/foreshore_pbr_reset_tb.sv) > $(RESET_SIM)/reset_netlist.log 2>&1; \
		bash scripts/sim_verdict.sh reset-sim $(RESET_SIM)/reset_netlist.log $$?

# the reset simulation must refuse a copy of the netlist whose hreadyout and one received bit keep no reset
reset-sim-bad:
	@mkdir -p $(BUILD_SIM)/bad
	python3 scripts/spoil_netlist.py --netlist $(NETLIST_SIM) --tie-reset u_ahb_slave.ready \
		--tie-reset 'u_intake.received[700]' --out $(BUILD_SIM)/bad/reset_tied.v
	! $(MAKE) --no-print-directory reset-sim-netlist NETLIST_SIM=$(BUILD_SIM)/bad/reset_tied.v \
		BUILD_SIM=$(BUILD_SIM)/bad > $(BUILD_SIM)/bad/reset_sim.log 2>&1
	grep -h "^reset-sim: fail" $(BUILD_SIM)/bad/reset_sim.log
	grep -q "^reset-sim: fail: netlist, hreadyout is x at" $(BUILD_SIM)/bad/reset_sim.log
	grep -q "1 of [0-9]* received bits are unknown" $(BUILD_SIM)/bad/reset_sim.log
	@echo "reset-sim refused the netlist with two registers out of reset, as it must"

# The tone checker shares one bank of half products between four complex products, which is exact only
# while tones come at least eleven cycles apart, as the intake pops them. The comparison runs it beside
# the checker of the RTL frozen at CHECKER_REFERENCE on the same random inputs, and finds every output
# equal in every cycle; with gaps of three to ten cycles now and then, it must find them differ.
CHECKER_REFERENCE ?= 27294af
CHECKER_TONES ?= 200000
CHECKER_SIM = $(BUILD_SIM)/checker
CHECKER_COMPARE = tests/checker_compare/checker_compare_tb.sv

$(CHECKER_SIM)/pbr_checker_reference.sv:
	@mkdir -p $(CHECKER_SIM)
	git show $(CHECKER_REFERENCE):rtl/pbr_checker.sv \
		| sed 's/^module pbr_checker$$/module pbr_checker_reference/' > $@.tmp
	grep -q "^module pbr_checker_reference$$" $@.tmp
	mv $@.tmp $@

.PHONY: checker-compare checker-compare-bad
checker-compare: $(CHECKER_SIM)/pbr_checker_reference.sv
	$(call SIMULATE,checker_compare_tb,rtl/pbr_pkg.sv rtl/pbr_phase_rom.sv rtl/pbr_checker.sv $< \
		$(CHECKER_COMPARE) +tones=$(CHECKER_TONES)) > $(CHECKER_SIM)/compare.log 2>&1; \
		bash scripts/sim_verdict.sh checker-compare $(CHECKER_SIM)/compare.log $$?

checker-compare-bad: $(CHECKER_SIM)/pbr_checker_reference.sv
	$(call SIMULATE,checker_compare_tb,-DCHECKER_COMPARE_CLOSE rtl/pbr_pkg.sv rtl/pbr_phase_rom.sv \
		rtl/pbr_checker.sv $< $(CHECKER_COMPARE) +tones=20000) > $(CHECKER_SIM)/close.log 2>&1; \
		! bash scripts/sim_verdict.sh checker-compare $(CHECKER_SIM)/close.log $$?
	grep -q "checker compare: .* differ at" $(CHECKER_SIM)/close.log
	@echo "checker-compare refused tones closer than eleven cycles, as it must"

# The bench checks every rej_valid against the pop of its tone. With the limit lowered from 12 cycles to 10,
# the RTL's 11 must fail the attacks case on the latency alone.
REJECT_BAD = $(BUILD_SIM)/reject
REJECT_BAD_LOG = $(REJECT_BAD)/limit_10.log

.PHONY: reject-latency-bad
reject-latency-bad:
	@mkdir -p $(REJECT_BAD)
	sources="$$($(BENCH_SOURCES))"; \
	$(call SIMULATE,foreshore_pbr_tb,$(SRAM_MODELS) $$sources +test=case +case=attacks +reject_limit=10 +period_ns=10) \
		> $(REJECT_BAD_LOG) 2>&1 < /dev/null; \
	late=$$(grep -c "reject latency: rej_valid at .* comes 11 cycles after the pop of REJECT" $(REJECT_BAD_LOG)); \
	grep -h "^CHECK reject latency" $(REJECT_BAD_LOG); \
	if grep -q "^BENCH FAIL" $(REJECT_BAD_LOG) && [ "$$late" -gt 0 ] && \
			grep -q "^$$late mismatches in test case$$" $(REJECT_BAD_LOG); then \
		echo "reject-latency-bad: $$late verdicts 11 cycles after the pop failed the limit of 10, as they must"; \
	else \
		echo "reject-latency-bad: the run did not fail on the latency alone, see $(REJECT_BAD_LOG)"; exit 1; \
	fi

# The change order's history rule compares over two cycles, which the checker's assertion on its operands
# backs. With tones closer than eleven cycles, the checker comparison's bench on the patched checker must
# stop on that assertion.
ECO_OPERANDS_LOG = $(CHECKER_SIM)/eco_operands.log

.PHONY: eco-operands-bad
eco-operands-bad: $(CHECKER_SIM)/pbr_checker_reference.sv
	$(MAKE) --no-print-directory eco-source
	$(call SIMULATE,checker_compare_tb,-DCHECKER_COMPARE_CLOSE $(ECO_SOURCE)/rtl/pbr_pkg.sv \
		$(ECO_SOURCE)/rtl/pbr_phase_rom.sv $(ECO_SOURCE)/rtl/pbr_checker.sv $(ECO_SOURCE)/rtl/pbr_history_rule.sv $< \
		$(CHECKER_COMPARE) +tones=2000) > $(ECO_OPERANDS_LOG) 2>&1; \
	status=$$?; \
	fired=$$(grep -c "history rule operands loaded in stage" $(ECO_OPERANDS_LOG)); \
	if [ $$status -ne 0 ] && [ "$$fired" -gt 0 ]; then \
		echo "eco-operands-bad: the history rule's operand assertion fired $$fired times on close tones, as it must"; \
	else \
		echo "eco-operands-bad: the operand assertion did not fire (exit $$status), see $(ECO_OPERANDS_LOG)"; exit 1; \
	fi

# Static drop of a layout before routing, to judge a power grid with the instance powers and feed points
# of an earlier sign-off run: make drop-study DROP_DB=... [DROP_FROM=build/signoff/foreshore_pbr]
DROP_DB ?= $(PLACED).odb
DROP_FROM ?= build/signoff/$(TOP)
DROP_DIR = $(REPORTS)/drop
.PHONY: drop-study
drop-study:
	@mkdir -p $(DROP_DIR)
	for net in VPWR VGND; do \
		python3 scripts/drop_inputs.py --config signoff/$(TOP).common.toml --ir-script $(DROP_FROM)/ir/$$net.tcl --net $$net \
			--feeds $(DROP_DIR)/$$net.feeds --power $(DROP_DIR)/$$net.power || exit 1; \
		env STAGE_IN=$(DROP_DB) DROP_NET=$$net DROP_POWER=$(DROP_DIR)/$$net.power DROP_FEEDS=$(DROP_DIR)/$$net.feeds \
			DROP_OUT=$(DROP_DIR)/$$net.voltage.csv $(PLACE_AND_ROUTE) flow/drop_study.tcl > $(DROP_DIR)/$$net.log 2>&1 \
			|| { tail -5 $(DROP_DIR)/$$net.log; exit 1; }; \
		grep -h "Worstcase IR drop\|Percentage drop" $(DROP_DIR)/$$net.log || exit 1; \
	done
# Hand-off views of one revision of the routed block: GDS, LEF, Liberty, netlists, SPEF and SDC
#
# The base revision is the default. The change-order revision gets its own name and database, for example
#   make handoff HANDOFF_NAME=$(TOP)_eco HANDOFF_DB=build/eco/layout/11_eco_change.odb HANDOFF_GDS=build/eco/layout/final.gds \
#       FUNC_SDC="$(ECO_FUNC_SDC)" SHIFT_SDC="$(ECO_SHIFT_SDC)"

HANDOFF_NAME ?= $(TOP)
HANDOFF_DB ?= $(ECO).odb
HANDOFF_GDS ?= $(FINAL).gds
HANDOFF = $(BUILD)/handoff/$(HANDOFF_NAME)
HANDOFF_WORK = $(BUILD)/handoff/work/$(HANDOFF_NAME)
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
SHIFT_SDC = constraints/$(TOP)_shift.sdc constraints/$(TOP)_exceptions.sdc
HANDOFF_COMMON = flow/handoff_open.tcl $(VIEWS)/stamp

HANDOFF_LEF = $(HANDOFF)/lef/$(HANDOFF_NAME).lef
HANDOFF_NETLISTS = $(HANDOFF)/verilog/$(HANDOFF_NAME).v $(HANDOFF)/verilog/$(HANDOFF_NAME).pg.v
HANDOFF_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lib/$(HANDOFF_NAME)__$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/spef/$(HANDOFF_NAME)__$(corner).spef)
HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/sdc/$(HANDOFF_NAME)_$(mode)__$(corner).sdc))
HANDOFF_VIEWS = $(HANDOFF)/gds/$(HANDOFF_NAME).gds $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_LIBS) $(HANDOFF_SPEFS) \
	$(HANDOFF_SDCS)

.PHONY: handoff handoff-check handoff-check-bad

handoff: handoff-check

# GDS under the revision's name; the top cell keeps the design's name
$(HANDOFF)/gds/$(HANDOFF_NAME).gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

# abstract as the layout tool writes it, and both netlists, in one session
$(HANDOFF_WORK)/abstract.lef $(HANDOFF_NETLISTS) &: $(HANDOFF_DB) flow/handoff_abstract.tcl $(LAYOUT_COMMON)
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)/verilog
	$(call stage,flow/handoff_abstract.tcl,$(HANDOFF_DB),$(HANDOFF_WORK)/abstract.lef,HANDOFF_NETLIST=$(HANDOFF)/verilog/$(HANDOFF_NAME))

# obstructions over the L only, the notch open
$(HANDOFF_LEF): $(HANDOFF_WORK)/abstract.lef scripts/abstract_lef.py flow/settings.tcl
	@mkdir -p $(@D)
	python3 scripts/abstract_lef.py --lef $< --settings flow/settings.tcl --out $@

# parasitics, a session for each corner
$(HANDOFF)/spef/$(HANDOFF_NAME)__%.spef: $(HANDOFF_DB) flow/handoff_spef.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D)
	$(call stage,flow/handoff_spef.tcl,$(HANDOFF_DB),$@,HANDOFF_CORNER=$*)

# plain SDC, a session for each mode and corner, with the mean clock arrivals of that corner
$(HANDOFF)/sdc/$(HANDOFF_NAME)_func__%.sdc: $(HANDOFF)/spef/$(HANDOFF_NAME)__%.spef $(FUNC_SDC) flow/handoff_sdc.tcl \
		$(HANDOFF_COMMON)
	@mkdir -p $(@D)
	$(call stage,flow/handoff_sdc.tcl,$(HANDOFF_DB),$@,HANDOFF_CORNER=$* HANDOFF_MODE=func HANDOFF_NAME=$(HANDOFF_NAME) \
		HANDOFF_SPEF=$< HANDOFF_CONSTRAINTS="$(FUNC_SDC)")

$(HANDOFF)/sdc/$(HANDOFF_NAME)_shift__%.sdc: $(HANDOFF)/spef/$(HANDOFF_NAME)__%.spef $(SHIFT_SDC) flow/handoff_sdc.tcl \
		$(HANDOFF_COMMON)
	@mkdir -p $(@D)
	$(call stage,flow/handoff_sdc.tcl,$(HANDOFF_DB),$@,HANDOFF_CORNER=$* HANDOFF_MODE=shift HANDOFF_NAME=$(HANDOFF_NAME) \
		HANDOFF_SPEF=$< HANDOFF_CONSTRAINTS="$(SHIFT_SDC)")

# timing models, a session for each corner with that corner alone loaded, from the plain functional SDC
$(HANDOFF)/lib/$(HANDOFF_NAME)__%.lib: $(HANDOFF)/sdc/$(HANDOFF_NAME)_func__%.sdc $(HANDOFF)/spef/$(HANDOFF_NAME)__%.spef \
		flow/handoff_model.tcl $(HANDOFF_COMMON)
	@mkdir -p $(@D)
	$(call stage,flow/handoff_model.tcl,$(HANDOFF_DB),$@,HANDOFF_CORNER=$* HANDOFF_NAME=$(HANDOFF_NAME) \
		HANDOFF_SDC=$< HANDOFF_SPEF=$(word 2,$^))

# pins and port names of every view against the RTL and each other
HANDOFF_CHECK = python3 scripts/check_views.py --rtl rtl/$(TOP).sv --top $(TOP)

handoff-check: $(HANDOFF_VIEWS)
	$(HANDOFF_CHECK) --lef $(HANDOFF_LEF) --liberty $(HANDOFF_LIBS) --verilog $(word 1,$(HANDOFF_NETLISTS)) \
		--pg-verilog $(word 2,$(HANDOFF_NETLISTS)) --spef $(HANDOFF_SPEFS) --sdc $(HANDOFF_SDCS)

# the check must refuse a copy of the abstract in which one pin is renamed
handoff-check-bad: $(HANDOFF_LEF) $(word 1,$(HANDOFF_NETLISTS))
	@mkdir -p $(HANDOFF_WORK)
	sed -e 's/^  PIN tone_valid$$/  PIN tone_vaild/' -e 's/^  END tone_valid$$/  END tone_vaild/' $< \
		> $(HANDOFF_WORK)/renamed_pin.lef
	grep -q "^  PIN tone_vaild$$" $(HANDOFF_WORK)/renamed_pin.lef
	! $(HANDOFF_CHECK) --lef $(HANDOFF_WORK)/renamed_pin.lef --verilog $(word 2,$^) \
		> $(HANDOFF_WORK)/check_bad.log 2>&1
	cat $(HANDOFF_WORK)/check_bad.log
	grep -q "^VIEW FAULT: .*renamed_pin.lef lacks port tone_valid$$" $(HANDOFF_WORK)/check_bad.log
	grep -q "^VIEW FAULT: .*renamed_pin.lef has port tone_vaild, which the RTL lacks$$" $(HANDOFF_WORK)/check_bad.log
	grep -q "^VIEW FAULT: .*differ in 2 ports, first tone_vaild$$" $(HANDOFF_WORK)/check_bad.log
	grep -q "^view check: fail" $(HANDOFF_WORK)/check_bad.log
	@echo "view check refused the abstract with a renamed pin, as it must"
