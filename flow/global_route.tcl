# Global routing on met1 to met4, repair against the routed wires, antenna diodes, then decap and fill

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

# Lower layers give up more of their capacity, since met1 carries the cells' pins and rails.
foreach {layer share} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_slack_before_repair.rpt
report_worst_slack -min -digits 3 >> $reports/groute_slack_before_repair.rpt
report_tns -digits 3 >> $reports/groute_slack_before_repair.rpt
# Slew and load keep a margin here, since the drawn wires come out longer than the global routes.
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
global_route -end_incremental

# The SRAM inputs carry an antenna gate area in the layout's LEF copy, so they are protected too.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file $reports/groute_antennas.rpt

# decap and fill, before the wires are drawn
fill_rows
check_placement -verbose

# timing
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $reports/groute_slack.rpt
report_worst_slack -min -digits 3 >> $reports/groute_slack.rpt
report_tns -digits 3 >> $reports/groute_slack.rpt
foreach clock {eng_clk hclk mdm_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew} -digits 3 > $reports/groute_${clock}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/groute_electrical.rpt
report_design_area > $reports/groute_area.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
