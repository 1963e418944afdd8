# Repair and legal placement, with the timing of the placed design at the slow corner

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

# A port net is buffered when its one load is a buffer.
proc port_buffered {net} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        return 0
    }
    return [string match sky130_fd_sc_hd__buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]
}

# Each port drives one buffer of its own, so no port meets logic directly. Clock ports get the tree's
# root buffer instead.
buffer_ports

# buffer_ports leaves out inputs that it takes for resets or constants, so those get their buffer here.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} continue
    if {[llength [$net getITerms]] == 0 || [port_buffered $net]} continue
    set stem [string map [list "\[" _ "\]" _] [$term getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] -buffer_name ${stem}_buffer -net_name ${stem}_buffered
}

# The port nets keep just their buffer. Timing repair would otherwise move a late load, such as a reset
# synchronizer behind its port's bound, back onto the port net (run 008).
set kept 0
foreach term [[ord::get_db_block] getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[port_buffered $net]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "port buffers: $kept port nets kept as they are"

estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, with the slack before it kept for the record.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_slack_before_repair.rpt
report_tns -digits 3 >> $reports/place_slack_before_repair.rpt
repair_timing -setup

# Room for the change order: the checker's compare stage (its last registers and the logic that feeds
# them) keeps a free site beside each cell, about a tenth of its area, where the new rule's cells go.
set compare_cells {}
foreach pattern $eco_room_registers {
    foreach register [get_cells -quiet $pattern] {
        lappend compare_cells $register
        foreach cell [get_fanin -to [get_pins -of_objects $register -filter "direction == input"] -flat -only_cells] {
            lappend compare_cells $cell
        }
    }
}
set compare_cells [lsort -unique [lmap cell $compare_cells {get_full_name $cell}]]
set compare_cells [lsearch -all -inline -not -regexp $compare_cells {^$}]
puts "change order room: [llength $compare_cells] cells of the compare stage keep a free site"
if {[llength $compare_cells] == 0} {
    error "no compare-stage cells match the settings' eco_room_registers"
}
set_placement_padding -instances [get_cells $compare_cells] -right $eco_room_sites

# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
foreach clock {eng_clk hclk mdm_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 10 -format end > $reports/place_${clock}_ends.rpt
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/place_${clock}_paths.rpt
}
report_worst_slack -max -digits 3 > $reports/place_slack.rpt
report_tns -digits 3 >> $reports/place_slack.rpt
report_wns -digits 3 >> $reports/place_slack.rpt
report_failing_paths -format tsv -max_count 200 -file $reports/place_failing.tsv
report_logic_depth_histogram > $reports/place_depth.rpt
report_design_area > $reports/place_area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
