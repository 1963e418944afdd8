# Repair of the routed design against its extracted wires (slew, load and setup), each round with an
# incremental route, so that the next round sees the wires of the cells that the last one added

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

# Slew, load and setup are judged on the wires as drawn, at the slow corner's maximum RC.
proc judge {name} {
    global reports max_rc_rules
    extract_parasitics -for_timing -ext_model_file $max_rc_rules
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_$name.rpt
    report_worst_slack -max -digits 3 > $reports/eco_slack_$name.rpt
    report_worst_slack -min -digits 3 >> $reports/eco_slack_$name.rpt
    report_tns -digits 3 >> $reports/eco_slack_$name.rpt
}

proc repair_round {} {
    global eco_slew_margin eco_cap_margin eco_setup_margin reports min_routing_layer max_routing_layer
    # Fill leaves the rows for the new cells, and comes back once they are placed.
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    fill_rows
}

judge before
for {set round 1} {$round <= $eco_rounds} {incr round} {
    repair_round
    judge round_$round
    set channel [open $reports/eco_slack_round_$round.rpt]
    set summary [string map {\n { }} [string trim [read $channel]]]
    close $channel
    puts "eco round $round: $summary"
}
check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose

# The last extraction has gone to the timer only, so the router's patches are still in the database.
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
