# Detailed routing on met1 to met4, with the router's own antenna cure at the end

source flow/open.tcl

set reports $::env(STAGE_REPORTS)

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
