# Netlist of a layout stage, for the equivalence check

read_db $::env(STAGE_IN)
write_verilog $::env(STAGE_OUT)
