# Routability of the placed design: global routing on met1 to met4, kept out of the saved database

source flow/open.tcl

set reports $::env(STAGE_REPORTS)
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
report_wire_length -global_route -summary > $reports/place_wire_length.rpt
