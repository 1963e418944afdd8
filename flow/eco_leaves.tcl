# Clock slew at each leaf of the base's engine clock tree at the typical corner, where the sign-off's
# limit binds, so that the change order's new registers go onto leaves with room for one more sink

source flow/settings.tcl

# libraries and layout
set corner tt_025C_1v80
set def $::env(LEAVES_DEF)
source flow/open_layout.tcl

# parasitics at nominal RC
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
foreach sdc [list constraints/foreshore_pbr_func.sdc constraints/foreshore_pbr_exceptions.sdc] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# one row a leaf: the net, its sinks and the worst slew at them in ns
set block [ord::get_db_block]
set table [open $::env(LEAVES_OUT) w]
puts $table "leaf\tsinks\tslew_ns"
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} continue
        lappend sinks [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
    }
    set registers [lsearch -all -inline -not [lmap pin $sinks {get_property $pin is_register_clock}] 0]
    if {[llength $registers] == 0} continue
    set worst [tcl::mathfunc::max {*}[lmap pin $sinks {sta::format_time [$pin slew max] 4}]]
    puts $table "[$net getName]\t[llength $sinks]\t[format %.4f $worst]"
    incr leaves
}
close $table
puts "eco leaves: $leaves clock leaves that drive registers"
