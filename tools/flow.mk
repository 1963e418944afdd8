# Tools of the flow: which program runs each step, and how

# Every step runs on THREADS threads, pinned to the CPUS list.
THREADS ?= 8
CPUS ?= 0-7
PINNED = taskset -c $(CPUS)

# synthesis: gatesyn runs a Tcl script with its settings in the environment
SYNTHESIZE = $(PINNED) gatesyn

# place and route: laypnr runs a Tcl script of OpenROAD commands and exits
PLACE_AND_ROUTE = $(PINNED) laypnr -exit

# layout pictures: OpenROAD's viewer, without a display
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen $(PINNED) openroad -no_splash -gui -exit

# sign-off
SIGNOFF = signoff

# summary lines of the tools' own logs
SYNTH_SUMMARY = grep -h "FLOW-040"
ROUTE_HOTSPOT = grep -h "GRT-9011"
ROUTE_SUMMARY = grep -h "DRT-0198\|DRT-9910\|DRT-9916\|DRT-9951"
