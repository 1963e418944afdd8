# LEF abstract and netlists of the routed block

source flow/open.tcl

# Every layer in use is closed over the whole die, the notch too; the notch is opened again afterwards.
write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUT)

set netlist $::env(HANDOFF_NETLIST)
write_verilog $netlist.v
write_verilog -include_pwr_gnd $netlist.pg.v
