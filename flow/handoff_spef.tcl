# Extracted parasitics of the routed block at one corner

source flow/handoff_open.tcl

# cut resistance
# The platform's technology LEF gives no cut resistance, so the cuts take the kit's nominal values at
# every corner, as the sign-off's extraction does.
set channel [open $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef]
set layer ""
foreach line [split [read $channel] "\n"] {
    if {[regexp {^LAYER (\w+)} $line -> layer]} {
        set cut 0
    } elseif {[regexp {^\s+TYPE CUT ;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s+RESISTANCE ([\d.]+) ;} $line -> ohms]} {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL"} {
            $tech_layer setResistance $ohms
            puts "cut $layer: $ohms ohm"
        }
    }
}
close $channel

# extraction
extract_parasitics -for_timing -ext_model_file $rc_rules
write_spef $::env(STAGE_OUT)
puts "parasitics: $corner, $rc calibre rules, [file size $::env(STAGE_OUT)] bytes"
