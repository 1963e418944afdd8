# Change order on the routed base database: the edit list of scripts/eco_patch.py, placed beside its
# connections with every other cell locked, then routed incrementally and filled again

source flow/open.tcl

set reports $::env(STAGE_REPORTS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# edit list
set edits {}
set channel [open $::env(ECO_EDITS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    lappend edits [regexp -all -inline {\S+} $line]
}
close $channel

# Masters of the base cells. Every cell that still has its own stays locked from the placement of the
# new cells to the end, since the timing repair too moves cells that are merely placed.
set base_masters {}
set base_places {}
foreach inst [$block getInsts] {
    dict set base_masters [$inst getName] [[$inst getMaster] getName]
    dict set base_places [$inst getName] [$inst getLocation]
}
set locked {}

set sizable {}
set neighbours {}
proc place_changed {} {
    global base_masters locked sizable neighbours
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        if {$status ne "PLACED" && ![dict exists $locked $name]} continue
        if {[dict exists $base_masters $name] && [dict get $base_masters $name] eq [[$inst getMaster] getName]
            && ![dict exists $sizable $name] && ![dict exists $neighbours $name]} {
            $inst setPlacementStatus LOCKED
            dict set locked $name 1
        } else {
            $inst setPlacementStatus PLACED
            dict unset locked $name
        }
    }
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
}

proc unlock {} {
    global locked
    foreach name [dict keys $locked] {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
    set locked {}
}

# The cells of a table of bins (bin side in database units, from x / bin and y / bin) that lie within
# reach of any of the places, by name, in the order they are met.
proc cells_within {table bin reach places} {
    set found {}
    foreach place $places {
        lassign $place x y
        for {set column [expr {($x - $reach) / $bin}]} {$column <= ($x + $reach) / $bin} {incr column} {
            for {set row [expr {($y - $reach) / $bin}]} {$row <= ($y + $reach) / $bin} {incr row} {
                if {![dict exists $table "$column,$row"]} continue
                foreach inst [dict get $table "$column,$row"] {
                    lassign [$inst getLocation] cell_x cell_y
                    if {abs($cell_x - $x) <= $reach && abs($cell_y - $y) <= $reach} {
                        dict set found [$inst getName] $inst
                    }
                }
            }
        }
    }
    return $found
}

# Base gates near the new cells may shift along their rows, so that the legalizer makes room for the
# new cells beside their connections instead of taking the nearest gap wide enough. Registers, clock
# cells, taps and gates on paths with less than the given slack stay, since a shift lengthens wires.
proc free_neighbours {radius least_slack} {
    global base_masters neighbours
    estimate_parasitics -global_routing
    set block [ord::get_db_block]
    set reach [expr {round($radius * [$block getDbUnitsPerMicron])}]
    set bin [expr {2 * $reach}]
    set new {}
    set cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {![dict exists $base_masters $name]} {
            lappend new [list $x $y]
            continue
        }
        set master [$inst getMaster]
        if {[string match FILLER_* $name] || [$master isSequential] || [$master getType] ne "CORE"} continue
        set clocked 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clocked 1
            }
        }
        if {$clocked || [string match *tap* [$master getName]] || [string match *clk* [$master getName]]} continue
        set tight 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            set slack [get_property [get_pins "$name/[[$term getMTerm] getName]"] slack_max]
            if {$slack ne "INF" && $slack < $least_slack} {
                set tight 1
            }
        }
        if {$tight} continue
        dict lappend cells "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
    }
    foreach name [dict keys [cells_within $cells $bin $reach $new]] {
        dict set neighbours $name 1
    }
    puts "eco change: [dict size $neighbours] base gates near the new cells may move"
}

# remove_fillers leaves the decap cells, which hold most of the free sites. Those within eco_room of a
# new or resized cell make way for it, and fill comes back once the cells are placed.
proc clear_room {} {
    global base_masters eco_room
    set block [ord::get_db_block]
    set room [expr {round($eco_room * [$block getDbUnitsPerMicron])}]
    set bin [expr {2 * $room}]
    set decaps {}
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        lassign [$inst getLocation] x y
        if {[string match FILLER_* $name]} {
            dict lappend decaps "[expr {$x / $bin}],[expr {$y / $bin}]" $inst
        } elseif {![dict exists $base_masters $name] || [dict get $base_masters $name] ne [[$inst getMaster] getName]} {
            lappend changed [list $x $y]
        }
    }
    set cleared [cells_within $decaps $bin $room $changed]
    foreach decap [dict values $cleared] {
        odb::dbInst_destroy $decap
    }
    puts "eco change: [dict size $cleared] decap cells make way for [llength $changed] new or resized cells"
}

proc report_slack_line {name} {
    set line {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            lappend line "$delay $corner [format %.3f [get_property $path slack]]"
        }
    }
    puts "eco change: $name: worst slack [join $line {, }]"
}

proc inst_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco change: no instance $name"
    }
    return $inst
}

proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "eco change: no net $name"
    }
    return $net
}

# Nets whose pins change or move lose their wires, so that the router draws them again.
set touched {}
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

remove_fillers
global_route -start_incremental

# nets and cells
set added {}
foreach edit $edits {
    lassign $edit kind name master x y
    switch $kind {
        net {
            if {[$block findNet $name] ne "NULL"} {
                error "eco change: net $name is in the base already"
            }
            odb::dbNet_create $block $name
        }
        cell {
            set cell [$db findMaster $master]
            if {$cell eq "NULL"} {
                error "eco change: no cell $master"
            }
            set inst [odb::dbInst_create $block $cell $name]
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend added $inst
        }
    }
}

# connections
set connected 0
foreach edit $edits {
    lassign $edit kind name pin net_name
    if {$kind ne "connect"} continue
    set term [[inst_of $name] findITerm $pin]
    if {$term eq "NULL"} {
        error "eco change: $name has no pin $pin"
    }
    touch [$term getNet]
    set net [net_of $net_name]
    $term connect $net
    touch $net
    incr connected
}

# dead base cells
set deleted 0
foreach edit $edits {
    lassign $edit kind name
    if {$kind ne "delete"} continue
    set inst [inst_of $name]
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
    odb::dbInst_destroy $inst
    incr deleted
}
foreach inst $added {
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
}
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr emptied
    }
}
global_connect
puts "eco change: [llength $added] cells added, $connected pins connected, $deleted cells deleted, $emptied nets emptied"

# Base gates that now drive new logic too take more load, so the repair may resize them; every
# other base cell stays locked.
foreach inst $added {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [dict exists $base_masters [$driver getName]]
                && ![[$driver getMaster] isSequential]} {
                dict set sizable [$driver getName] 1
            }
        }
    }
}
puts "eco change: [dict size $sizable] base gates that drive new logic may be resized"

# The change order's own constraints name its new cells, so they are read again now that the cells exist.
foreach sdc $::env(ECO_SDC) {
    read_sdc $sdc
}

# placement of the new cells, from the places that the edit list gives them
clear_room
free_neighbours $eco_neighbour_reach $eco_neighbour_slack
place_changed
set neighbours {}
check_placement -verbose

# incremental route of the touched nets
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco change: [dict size $touched] nets to route again"
global_route -end_incremental

# The units come with the sizes that they were mapped with, and the history reason
# crosses from the checker to the intake's registers, so the new logic is repaired on the global
# routes before any of it is routed in detail. The repair only sizes and buffers: it rebuilds no
# cone of base logic and leaves the clock tree as it is. Its settings of the tool's own come from
# the tool folder.
source $::env(ECO_REPAIR_HOOK)
set eco_moves {size buffer}
estimate_parasitics -global_routing
report_slack_line placed
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence $eco_moves -skip_last_gasp
clear_room
place_changed
global_route -end_incremental
estimate_parasitics -global_routing
report_slack_line repaired_global
detailed_route -output_drc $reports/eco_change_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1

# Rerouted long nets can break the antenna rules again, so diodes go in until none is needed.
for {set round 1} {$round <= 3} {incr round} {
    set violations [check_antennas -report_file $reports/eco_change_antennas.rpt]
    if {$violations == 0} break
    set diodes [repair_antennas $antenna_diode -ratio_margin $antenna_margin]
    puts "eco change: antenna round $round, $violations violations, [llength $diodes] diodes"
    detailed_route -output_drc $reports/eco_change_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
}

# decap and fill in the gaps that are left
filler_placement $filler_cells
global_connect
check_placement -verbose

# Timing on the extracted wires; a repair runs only if a path through the new cells misses.
proc new_pins {} {
    global base_masters
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match FILLER_* $name] || [dict exists $base_masters $name]} continue
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                lappend pins [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            }
        }
    }
    return $pins
}

set judged {}
set new_worst {}
proc judge {name} {
    global reports max_rc_rules judged new_worst
    lappend judged $name
    extract_parasitics -for_timing -ext_model_file $max_rc_rules
    set pins [new_pins]
    set out [open $reports/eco_change_slack_$name.rpt w]
    set new_worst {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack] 0]
            puts $out "worst slack $delay $corner [format %.3f [get_property $path slack]]"
            set path [lindex [find_timing_paths -through $pins -path_delay $delay -corner $corner -sort_by_slack] 0]
            set slack [get_property $path slack]
            lappend new_worst $slack
            puts $out "new paths $delay $corner [format %.3f $slack]"
        }
    }
    close $out
    report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout cap slew} -digits 3 \
        > $reports/eco_change_paths_$name.rpt
    report_checks -through $pins -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} \
        -digits 3 > $reports/eco_change_new_paths_$name.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_change_electrical_$name.rpt
}

proc logic_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}

judge routed
set count_before [logic_cells]
# A last round on the extracted wires, only if a path through the new cells still misses.
if {[tcl::mathfunc::min {*}$new_worst] < 0} {
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -sequence $eco_moves -skip_last_gasp
    # Hold repair pads every narrow endpoint of the base too, so it runs only on a real miss.
    if {[sta::worst_slack -min] < 0} {
        repair_timing -hold -hold_margin $hold_margin
    }
    clear_room
    place_changed
    global_route -end_incremental
    detailed_route -output_drc $reports/eco_change_drc.rpt -bottom_routing_layer $min_routing_layer \
        -top_routing_layer $max_routing_layer -verbose 1
    filler_placement $filler_cells
    global_connect
    judge repaired
    puts "eco change: timing repair, [expr {[logic_cells] - $count_before}] cells more"
}
foreach name $judged {
    set channel [open $reports/eco_change_slack_$name.rpt]
    puts "eco change: $name: [string map {\n {, }} [string trim [read $channel]]]"
    close $channel
}
check_antennas -report_file $reports/eco_change_antennas.rpt
unlock

# cell counts against the base, fill left out
set counts {added 0 resized 0 moved 0 removed 0}
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER_* $name]} continue
    dict set present $name 1
    if {![dict exists $base_masters $name]} {
        dict incr counts added
        continue
    }
    if {[dict get $base_masters $name] ne [[$inst getMaster] getName]} {
        dict incr counts resized
    }
    if {[dict get $base_places $name] ne [$inst getLocation]} {
        dict incr counts moved
    }
}
dict for {name master} $base_masters {
    if {![string match FILLER_* $name] && ![dict exists $present $name]} {
        dict incr counts removed
    }
}
puts "eco change: cells [string map {\n { }} $counts]"

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
