# Repair and legal placement, with the timing of the placed design at the slow corner

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

# Each switching port drives one buffer of its own, so no port meets logic directly. Clock ports get the
# tree's root buffer instead, and scan_en and scan_mode, held by case analysis, get none here.
buffer_ports
estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, with the slack before it kept for the record.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_slack_before_repair.rpt
report_tns -digits 3 >> $reports/place_slack_before_repair.rpt
repair_timing -setup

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
