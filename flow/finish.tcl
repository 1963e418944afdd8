# Netlist of the routed design, its extracted timing at both corners, and the final reports

source flow/open.tcl

set reports $::env(STAGE_REPORTS)
set out [file rootname $::env(STAGE_OUT)]

write_verilog $out.v
write_verilog -include_pwr_gnd $out.pg.v

check_placement -verbose
report_design_area > $reports/final_area.rpt

extract_parasitics -for_timing -ext_model_file $max_rc_rules
write_spef $out.spef
report_worst_slack -max -digits 3 > $reports/final_slack.rpt
report_worst_slack -min -digits 3 >> $reports/final_slack.rpt
report_tns -digits 3 >> $reports/final_slack.rpt
foreach clock {eng_clk hclk mdm_clk} {
    report_checks -path_delay max -path_group $clock -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/final_${clock}_paths.rpt
    report_checks -path_delay min -path_group $clock -group_path_count 5 -digits 3 > $reports/final_${clock}_hold.rpt
}
report_clock_skew -digits 3 > $reports/final_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
