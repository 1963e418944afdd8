# Plain SDC of the routed block for one mode and corner, from the project's constraints

source flow/handoff_open.tcl
set mode $::env(HANDOFF_MODE)
set constraints $::env(HANDOFF_CONSTRAINTS)
read_spef $::env(HANDOFF_SPEF)

# constraints as signed off, with the trees built
set ::clock_tree_built 1
foreach sdc $constraints {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# mean clock arrival at the registers
# The sign-off's budgets count from a register's arrival, late for the setup checks and early for hold.
# We take both means over the rising-edge registers, SRAMs aside, and hold their midpoint to the helper's.
set mean [dict create]
foreach clock [lsort [lmap object [all_clocks] {get_name $object}]] {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[string match sky130_sram_* [get_property [get_property $pin instance] ref_name]]} continue
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "$clock reaches no register"
    }
    set early [expr {$early / $count}]
    set late [expr {$late / $count}]
    set helper [mean_clock_arrival $clock]
    if {abs(($early + $late) / 2 - $helper) > 0.005} {
        error [format "%s: midpoint %.3f ns of the early and late means differs from the helper's %.3f ns" \
            $clock [expr {($early + $late) / 2}] $helper]
    }
    dict set mean $clock [list $early $late]
    puts [format "mean arrival: %s early %.3f late %.3f ns at %s, %d registers (helper %.3f)" \
        $clock $early $late $corner $count $helper]
}

# The project's SDC is run again in an interpreter of its own, in which each SDC command writes itself
# out with its object queries as text and every value worked out. The sign-off helper and the driving
# cells stay out. The port delays that count from the mean arrival get it as a number instead.
set out [open $::env(STAGE_OUT) w]
set recorder [interp create]
set pending {}
set blank 0

proc word {value} {
    if {[regexp {^\[.*\]$} $value] || [regexp {^[-\w.:/*]+$} $value]} {
        return $value
    }
    return "{$value}"
}

proc flush_comments {} {
    global out pending blank
    foreach line $pending {
        puts $out $line
    }
    set pending {}
    set blank 0
}

proc emit {command args} {
    global out mean
    if {$command in {set_input_delay set_output_delay} && [set at [lsearch -exact $args -reference_pin]] >= 0
            && [string match @mean:* [lindex $args $at+1]]} {
        set clock [string range [lindex $args $at+1] 6 end]
        set args [lreplace $args $at $at+1]
        set words {}
        set value_done 0
        for {set index 0} {$index < [llength $args]} {incr index} {
            set argument [lindex $args $index]
            if {$argument eq "-clock"} {
                lappend words $argument [lindex $args [incr index]]
            } elseif {[string match -* $argument]} {
                lappend words $argument
            } elseif {!$value_done && [string is double -strict $argument]} {
                lassign [dict get $mean $clock] early late
                if {"-min" ni $args && "-max" ni $args} {
                    error "$command on $clock gives neither -max nor -min, so its arrival is ambiguous"
                }
                set setup [expr {"-min" ni $args}]
                if {$command eq "set_input_delay"} {
                    set value [expr {$argument + ($setup ? $late : $early)}]
                } else {
                    set value [expr {$argument - ($setup ? $early : $late)}]
                }
                lappend words [format %.3f $value]
                set value_done 1
            } else {
                lappend words $argument
            }
        }
        set args $words
    }
    flush_comments
    puts $out [join [concat $command [lmap argument $args {word $argument}]]]
}

proc query {command args} {
    return "\[[join [concat $command [lmap argument $args {word $argument}]]]\]"
}

proc property {object name} {
    return [get_property [subst $object] $name]
}

proc mean_reference {clock} {
    return [list -clock $clock -reference_pin @mean:$clock]
}

proc skip {args} {
}

# The helper's block becomes a statement of the mean arrivals that the port delays below carry.
proc mean_block {} {
    global out pending mean corner
    set pending {}
    puts $out "# The trees are built, so the clocks propagate."
    puts $out "set_propagated_clock \[all_clocks\]"
    puts $out ""
    puts $out "# Port budgets count from the mean clock arrival at the block's registers, in ns after the"
    puts $out "# clock's edge at its port, at $corner with the derates above:"
    puts $out "#   clock    early  late"
    dict for {clock arrival} $mean {
        puts $out [format "#   %-8s %.3f  %.3f" $clock {*}$arrival]
    }
    puts $out "# Each port delay below is its budget with that arrival added (inputs) or taken off (outputs),"
    puts $out "# the late one where it makes a setup check harder and the early one for hold, as the sign-off's"
    puts $out "# reference register did. So the delays count from the edge at the clock port. The chip's tree"
    puts $out "# must reach each clock pin of the block that much earlier than its own registers of the clock,"
    puts $out "# so that both see one edge."
    puts $out ""
    set ::blank 1
}

foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_groups
        set_clock_transition set_propagated_clock group_path set_case_analysis set_load set_max_transition
        set_max_fanout set_max_capacitance set_timing_derate set_input_delay set_output_delay set_max_delay
        set_min_delay set_false_path set_multicycle_path set_disable_timing set_input_transition} {
    interp alias $recorder $command {} emit $command
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
        current_design} {
    interp alias $recorder $command {} query $command
}
interp alias $recorder set_driving_cell {} skip
interp alias $recorder at_mean_arrival {} mean_reference
interp alias $recorder get_property {} property

puts $out "# Foreshore-PBR constraints of the routed block ($::env(HANDOFF_NAME)), $mode mode, $corner"
puts $out "# Made from the project's constraints and the routed database. It stands alone."
foreach sdc $constraints {
    if {!$blank} {
        puts $out ""
        set blank 1
    }
    set channel [open $sdc]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel
    set chunk ""
    set first 1
    foreach line $lines {
        append chunk $line "\n"
        if {![info complete $chunk]} continue
        set text [string trim $chunk]
        set chunk ""
        if {$first} {
            set first 0
            if {[string match #* $text] && $sdc eq [lindex $constraints 0]} continue
        }
        if {$text eq ""} {
            if {[llength $pending]} {
                lappend pending ""
            } elseif {!$blank} {
                puts $out ""
                set blank 1
            }
        } elseif {[string match #* $text]} {
            lappend pending $text
        } elseif {[regexp {^source\s} $text]} {
            mean_block
        } else {
            $recorder eval $text
        }
    }
    if {[llength $pending]} {
        flush_comments
    }
}
close $out
interp delete $recorder
puts "plain SDC: $::env(STAGE_OUT)"
