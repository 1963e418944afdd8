# Foreshore-PBR: synthesis, floorplan and placement, pictures and checks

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

readme-picture: doc/images/placed.png

.PHONY: model-check readme-picture all synthesis floorplan power-grid scan-swap global-place scan-stitch place routability \
	clock-tree global-route route final gds \
	picture power-sources early floorplan-check floorplan-check-bad ci clean-flow

all: place routability picture floorplan-check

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

# the routed netlist, extracted timing and final reports; the routed DEF is the sign-off's layout
final: $(FINAL).v
$(FINAL).v: $(ROUTED).odb flow/finish.tcl $(LAYOUT_COMMON)
	cp $(ROUTED).def $(FINAL).def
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

# the README's small picture, committed: the placed picture scaled down
doc/images/placed.png: $(REPORTS)/placed.png
	@mkdir -p doc/images
	convert $< -resize 640x512 $@

# IR-drop feed points for the sign-off configuration, from the met4 supply pins of the grid
power-sources: $(LAYOUT)/2_pdn.odb flow/power_sources.tcl
	$(call stage,flow/power_sources.tcl,$<,$(LAYOUT)/power_sources.odb)
	sed -i '/^# Feed points for IR drop/,$$d' signoff/$(TOP).toml
	echo "# Feed points for IR drop, made by 'make power-sources' from the met4 supply pins" >> signoff/$(TOP).toml
	cat $(REPORTS)/power_sources.toml >> signoff/$(TOP).toml
	$(SIGNOFF) validate signoff/$(TOP).toml

# constraints and taps of the placed design, by the sign-off command
early: $(PLACED).odb
	$(SIGNOFF) run signoff/$(TOP).toml --early $(PLACED).def

# floorplan and scan targets of the placed design
floorplan-check: $(PLACED).odb
	python3 scripts/check_floorplan.py --def $(PLACED).def --settings flow/settings.tcl --views $(VIEWS)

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
	@echo "floorplan check refused the bad floorplan, as it must"

# continuous integration: the sign-off command's quick groups, then the flow and its checks
ci: floorplan-check-bad model-check
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) place routability picture
	$(MAKE) early
	$(MAKE) floorplan-check

# the reference model's self-test, which also replays every generated case
model-check:
	python3 model/test_model.py

clean-flow:
	rm -rf $(SYNTH) $(LAYOUT) $(REPORTS) $(VIEWS)
