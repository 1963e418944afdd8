# RTL reference for the equivalence check, written by gatesyn

set views $::env(MACRO_VIEWS)
set_thread_count $::env(THREADS)

# libraries: the cells that the RTL instantiates and the SRAM views
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty $lib
}

read_rtl -top foreshore_pbr {*}$::env(SYNTH_SOURCES)

# Outputs that the layout rewires, such as the scan outputs, are left out of both designs.
foreach port $::env(REFERENCE_DROP) {
    remove_ports $port
}

set out $::env(REFERENCE_OUT)
write_reference -findings [file rootname $out].findings $out
