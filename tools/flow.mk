# Tools of the flow: which program runs each step, and how

# Every step runs on THREADS threads, pinned to the CPUS list.
THREADS ?= 8
CPUS ?= 0-7
PINNED = taskset -c $(CPUS)

# synthesis: gatesyn runs a Tcl script with its settings in the environment
SYNTHESIZE = $(PINNED) gatesyn

# place and route: laypnr runs a Tcl script of OpenROAD commands and exits
PLACE_AND_ROUTE = $(PINNED) laypnr -exit

# settings of laypnr's own that the change order's repair takes, sourced by flow/eco_change.tcl
ECO_REPAIR_HOOK = tools/eco_repair.tcl

# clock reports of a finished layout: laypnr's timer reads the DEF, one corner's Liberty and its SPEF
TIMING_REPORT = $(PINNED) laypnr -exit

# layout pictures: OpenROAD's viewer, without a display
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -no_splash -gui -exit

# equivalence: gatesyn writes the RTL reference, eqcheck proves a netlist against it
REFERENCE = $(PINNED) gatesyn tools/reference.tcl
EQUIVALENCE = $(PINNED) tclsh tools/equivalence.tcl

# sign-off
SIGNOFF = signoff

# summary lines of the tools' own logs
SYNTH_SUMMARY = grep -h "FLOW-040"
ROUTE_HOTSPOT = grep -h "GRT-9011"
ROUTE_SUMMARY = grep -h "DRT-0198\|DRT-9910\|DRT-9916\|DRT-9951"

# simulation: poppy compiles and runs at once, four-state with registers starting unknown, and
# exits 1 on $error. The kit's cell models run functional, and each flop's unit delay keeps the
# zero-delay clock buffers of a netlist from racing its data.
# $(call SIMULATE,top,sources)
SIM_SEED ?= 1
SIM_THREADS ?= 2
SIM_SECONDS ?= 900
CELL_MODELS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIMULATE = $(PINNED) timeout $(SIM_SECONDS) poppy sim --threads $(SIM_THREADS) --seed $(SIM_SEED) --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY=\#1 --top $1 $(CELL_MODELS)/primitives.v $(CELL_MODELS)/sky130_fd_sc_hd.v $2
