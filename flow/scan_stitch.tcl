# Scan chains stitched by location after the first global placement

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chain i runs from scan_in[i] to scan_out[i] on the clock that scan_chains names for it.
set chains_of {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
    dict lappend chains_of [lindex $scan_chains $chain] $chain
}

# Flops by clock, as the timer traces each clock through its gates. A flop that no clock or two
# clocks reach would break the rule of one clock a chain, so either stops the stitch.
set clock_of {}
foreach clock [dict keys $chains_of] {
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
        if {[dict exists $clock_of $inst]} {
            error "[$inst getName] is clocked by both [dict get $clock_of $inst] and $clock"
        }
        dict set clock_of $inst $clock
    }
}
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]] && ![dict exists $clock_of $inst]} {
        error "[$inst getName] has no clock of a chain"
    }
}

# Within a clock, flops are cut into as many vertical slices of equal count as it has chains, and
# each slice is walked in bands of scan_band um, west to east and back, from the south up.
proc walk {insts} {
    global dbu scan_band
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($scan_band * $dbu))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

set links 0
dict for {clock chains} $chains_of {
    set flops [dict keys [dict filter $clock_of value $clock]]
    set by_x [lmap inst $flops { list [lindex [$inst getLocation] 0] $inst }]
    set flops [lmap entry [lsort -integer -index 0 $by_x] {lindex $entry 1}]
    set count [llength $chains]
    set total [llength $flops]
    for {set slice 0} {$slice < $count} {incr slice} {
        set chain [lindex $chains $slice]
        set first [expr {$slice * $total / $count}]
        set last [expr {($slice + 1) * $total / $count - 1}]
        set order [walk [lrange $flops $first $last]]
        set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $order {
            set data [$inst findITerm SCD]
            $data disconnect
            $data connect $source
            set source [[$inst findITerm Q] getNet]
            incr links
        }
        # The chain's last flop drives its scan output port in place of the tie of the RTL.
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tie [$out getNet]
        $out disconnect
        $out connect $source
        if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
            set drivers [lmap term [$tie getITerms] {$term getInst}]
            odb::dbNet_destroy $tie
            foreach driver $drivers {
                set used [lmap term [$driver getITerms] {
                    expr {[$term getNet] ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}}
                }]
                if {1 ni $used} {
                    odb::dbInst_destroy $driver
                }
            }
        }
        puts "scan chain $chain on $clock: [llength $order] flops, last [[lindex $order end] getName]"
    }
}
puts "scan stitch: $links flops in [llength $scan_chains] chains"

write_db $::env(STAGE_OUT)
