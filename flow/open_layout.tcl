# One corner's libraries and a finished layout from its DEF, for the timing sessions that read it; the
# caller sets corner and def

# We load one corner a session, because with several corners loaded the latencies of one leak into another.
set views $::env(MACRO_VIEWS)
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
read_def $def
