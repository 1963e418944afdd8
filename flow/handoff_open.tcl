# One corner's libraries and the routed database, for the hand-off views

# We load one corner a session. With several loaded, a timing model of the fast corner takes the slow
# corner's clock-to-output, which would hide hold misses at the chip.
set corner $::env(HANDOFF_CORNER)
set views $::env(MACRO_VIEWS)
set_thread_count $::env(THREADS)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The slow corner takes maximum RC and the fast one minimum, with the kit's calibre rules as in open.tcl.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
