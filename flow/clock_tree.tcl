# Clock trees of the three clocks, with the SRAM clock pins on the register tree, then repair against the tree

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

# Each clock gate goes to the middle of the registers it clocks. Placed by its enable logic, a lane's
# gate sat beside the tree's root, 500 um from its registers, and the tree was padded by 2.5 ns
# elsewhere to balance the long gated branch (run 010).
set block [ord::get_db_block]
foreach gate [$block getInsts] {
    if {![string match $clock_gate_cells [[$gate getMaster] getName]]} continue
    set sinks [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
    set x 0
    set y 0
    foreach sink $sinks {
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
    }
    $gate setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    puts "clock gate [$gate getName]: [llength $sinks] registers, placed at their middle"
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The SRAM clock pins are sinks of the register tree, balanced with the flops around them, so the
# read-data flops at their pins see the same edge.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -max_skew $clock_max_skew -max_slew $clock_max_slew \
    -apply_ndr none

# The SDC is read again with the tree built, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_clock_latency -digits 3 > $reports/cts_latency.rpt
close [open $reports/cts_sram_clock.rpt w]
foreach pin [get_pins *u_macro/clk*] {
    report_arrival -scene slow -digits 3 $pin >> $reports/cts_sram_clock.rpt
}

# Setup first at the slow corner, then hold at both with a margin for the routed wires.
report_worst_slack -max -digits 3 > $reports/cts_slack_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack_before_repair.rpt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# timing
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/cts_slack.rpt
report_worst_slack -min -digits 3 >> $reports/cts_slack.rpt
report_tns -digits 3 >> $reports/cts_slack.rpt
foreach clock {eng_clk hclk mdm_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/cts_${clock}_paths.rpt
    report_checks -path_delay min -path_group $clock -group_path_count 3 -digits 3 > $reports/cts_${clock}_hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
