# Foreshore-PBR synthesis with gatesyn, at the slow corner and the real clock

set out $::env(SYNTH_OUT)
set views $::env(MACRO_VIEWS)
set platform $::env(FLOW_HOME)/platforms/sky130hd
set_thread_count $::env(THREADS)

# libraries: the slow corner first, since it sets the units, and the SRAM views last
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}

# Technology and cell LEF give the wires, so no wire-load model is taken.
read_lef -tech $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] {
    read_lef $lef
}

# Probe cells carry metal on every layer, and the lpflow cells belong to other power domains.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Registers keep their names and polarity, and constant or equal ones stay, for the RTL check at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules so that cells can be counted by unit; logic is still optimised across them.
set_keep_hierarchy -all -across

read_rtl -top foreshore_pbr {*}$::env(SYNTH_SOURCES)
foreach sdc $::env(SYNTH_SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

# The stages guide the equivalence checker and leave the netlist as it is.
synthesize -effort high -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells_by_unit.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
write_netlist -flat -paths $out/foreshore_pbr.v
