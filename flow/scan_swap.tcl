# Scan flops: each flip-flop but a synchronizer's first stage takes its scan twin

source flow/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# twins
# sky130_fd_sc_hd__df* becomes sky130_fd_sc_hd__sdf* and sky130_fd_sc_hd__edf* becomes
# sky130_fd_sc_hd__sedf*, of the same size. The twin has other pins, so it is a new instance that
# takes the old one's name, place and nets.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?)(df\w+)$} $master -> enable kind]} continue
    if {[string match $scan_skip_pattern [$inst getName]]} {
        incr kept
        continue
    }
    set twin [$db findMaster sky130_fd_sc_hd__s${enable}${kind}]
    if {$twin eq "NULL"} {
        error "no scan twin for $master ([$inst getName])"
    }
    lassign [remake_instance $inst $twin] inst nets
    # Until the chains are stitched each flop holds its own value in shift.
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect [dict get $nets Q]
    incr swapped
}
global_connect
puts "scan swap: $swapped flops take their scan twin, $kept synchronizer first stages stay"

write_db $::env(STAGE_OUT)
