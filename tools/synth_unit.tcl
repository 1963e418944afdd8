# One unit of the change order on its own, for area, at the slow corner

set out $::env(UNIT_OUT)
set_thread_count $::env(THREADS)

read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# the same register rules as the whole design, so the unit's flops match its registers by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(UNIT_TOP) {*}$::env(UNIT_SOURCES)
read_sdc $::env(UNIT_SDC)
synthesize -effort high -goal area

report_cell_usage -flat > [file rootname $out].cells.txt
report_checks -path_count 5 > [file rootname $out].paths.txt
write_netlist -flat $out
