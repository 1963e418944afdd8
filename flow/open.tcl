# Libraries, design, constraints and wire values that every stage starts from

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(MACRO_VIEWS)
set_thread_count $::env(THREADS)

# Placement is timed at the slow corner alone.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}

if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $views/*.lef]] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design foreshore_pbr
}

foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}

# Wires take the platform's per-layer values, which are nominal; maximum RC comes with extraction at sign-off.
source $platform/setRC.tcl

# A stage that starts from the netlist sets the layers once it has made the tracks.
if {[string match *.odb $::env(STAGE_IN)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}
