# Clock skew and insertion delay of a layout, at one corner in one mode

source flow/settings.tcl
source scripts/clock_limits.tcl
set def $::env(CLOCK_DEF)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set parasitics $::env(CLOCK_PARASITICS)
set table $::env(CLOCK_TABLE)
set pending_file $::env(CLOCK_PENDING)

# libraries and layout
source flow/open_layout.tcl

# parasitics
# The sign-off run's SPEF is taken when it is newer than the layout. Otherwise we extract with the kit's
# calibre rules for the corner's RC. The platform's technology LEF gives no cut resistance, so the cuts
# take the kit's nominal values at every corner, as the sign-off's extraction does.
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set spef [file join $parasitics $corner.spef]
if {$parasitics eq "none"} {
    set source none
} elseif {[file exists $spef] && [file mtime $spef] >= [file mtime $def]} {
    read_spef $spef
    set source "sign-off SPEF"
} else {
    set spef [file join [file dirname $table] $corner.extracted.spef]
    if {![file exists $spef] || [file mtime $spef] < [file mtime $def]} {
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
        extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc.calibre
        write_spef $spef
    }
    read_spef $spef
    set source "extracted, $rc calibre rules"
}
puts "parasitics: $source"

# constraints
# The SDC is read without the tree flag, so port delays stay on the bare clocks. They do not move any clock arrival.
foreach sdc [list constraints/foreshore_pbr_$mode.sdc constraints/foreshore_pbr_exceptions.sdc] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Each item is {arrival pin}, in ns from the clock's edge. We take the late arrival at every pin, so the
# SDC's late derate is in every figure and the skew holds no early-late spread.
proc arrivals {pins transition edge} {
    set found {}
    foreach pin $pins {
        set time [get_property $pin arrival_max_$transition]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            error "no $transition arrival at [get_full_name $pin]: $time"
        }
        lappend found [list [expr {$time - $edge}] [get_full_name $pin]]
    }
    return $found
}

proc spread {items} {
    if {![llength $items]} {
        return {0 - - - - - -}
    }
    set sorted [lsort -real -index 0 $items]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    set sum 0.0
    foreach item $items {
        set sum [expr {$sum + [lindex $item 0]}]
    }
    return [list [llength $items] $low [expr {$sum / [llength $items]}] $high [expr {$high - $low}] $low_pin $high_pin]
}

proc pending {path key} {
    if {![file exists $path]} {
        return 0
    }
    foreach row [split [read [set channel [open $path]]] "\n"] {
        if {[regexp {^(\S+)} $row -> first] && $first eq $key} {
            close $channel
            return 1
        }
    }
    close $channel
    return 0
}

proc ns {value} {
    if {[string is double -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

# SRAM clock pins, by the clocks that reach them
set faults {}
set sram_pins {}
foreach cell [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $cell] {
        if {![regexp {^clk\d$} [get_property $pin lib_pin_name]]} continue
        set clocks [get_property $pin clocks]
        if {![llength $clocks]} {
            lappend faults "SRAM clock pin [get_full_name $pin] is reached by no clock"
        }
        foreach clock $clocks {
            dict lappend sram_pins [get_name $clock] $pin
        }
    }
}

# Registers of one clock edge, without the SRAMs, which the timer counts as registers of the falling edge
proc registers {clock edge} {
    set found {}
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
        if {![string match sky130_sram_* [get_property [get_property $pin instance] ref_name]]} {
            lappend found $pin
        }
    }
    return $found
}

# measure
set open_items 0
set rows {}
foreach clock [lsort [dict keys $clock_skew_limits]] {
    set edge [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set times [concat [arrivals [registers $clock rise] rise 0.0] [arrivals [registers $clock fall] fall $edge]]
    set sram_times [arrivals [expr {[dict exists $sram_pins $clock] ? [dict get $sram_pins $clock] : {}}] rise 0.0]

    lassign [spread $times] count low mean high skew low_pin high_pin
    lassign [spread $sram_times] sram_count sram_low sram_mean sram_high sram_skew
    set insertion [expr {$count ? max($high, $sram_count ? $sram_high : $high) : "-"}]
    set skew_limit [dict get $clock_skew_limits $clock]
    set insertion_limit [dict get $clock_insertion_limits $clock]
    puts [format "%s: %d registers, arrival %s to %s ns (mean %s), skew %s ns; %d SRAM clock pins, %s to %s ns" \
        $clock $count [ns $low] [ns $high] [ns $mean] [ns $skew] $sram_count [ns $sram_low] [ns $sram_high]]
    if {$count} {
        puts "  earliest $low_pin, latest $high_pin"
    }

    set verdict pass
    set found {}
    if {!$count} {
        lappend found [list {} "$clock reaches no register"]
    }
    if {$count && $skew > $skew_limit} {
        lappend found [list clock_skew [format "%s skew is %.3f ns at the registers, over %.3f ns" $clock $skew $skew_limit]]
    }
    if {$count && $insertion > $insertion_limit} {
        lappend found [list clock_insertion [format "%s insertion delay is %.3f ns, over %.3f ns" $clock $insertion $insertion_limit]]
    }
    foreach item $found {
        lassign $item key message
        if {$key ne "" && [pending $pending_file $key]} {
            puts "CLOCK PENDING: $message (listed as $key)"
            incr open_items
            if {$verdict eq "pass"} {
                set verdict pending
            }
        } else {
            lappend faults $message
            set verdict fail
        }
    }
    lappend rows [list $corner $mode $clock $source $count [ns $low] [ns $mean] [ns $high] [ns $skew] \
        $sram_count [ns $sram_low] [ns $sram_mean] [ns $sram_high] [ns $sram_skew] [ns $insertion] \
        [ns $skew_limit] [ns $insertion_limit] $verdict]
}

# table
set channel [open $table w]
puts $channel [join {corner mode clock parasitics registers min_ns mean_ns max_ns skew_ns sram_pins sram_min_ns
    sram_mean_ns sram_max_ns sram_skew_ns insertion_ns skew_limit_ns insertion_limit_ns verdict} "\t"]
foreach row $rows {
    puts $channel [join $row "\t"]
}
close $channel

foreach fault $faults {
    puts "CLOCK FAULT: $fault"
}
puts "clock report $mode $corner: [expr {[llength $faults] ? "fail" : "pass"}], [llength $faults] faults, $open_items pending"
if {[llength $faults]} {
    exit 1
}
