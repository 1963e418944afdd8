# Libraries, design, constraints and wire values that every stage starts from

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(MACRO_VIEWS)
set_thread_count $::env(THREADS)

# Setup is repaired at the slow corner and hold at both; the SRAMs have a typical view in each.
define_corners slow fast
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty -corner slow $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [lsort [glob $views/*.lib]] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}

if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $platform/lef/sky130_fd_sc_hd.tlef
    read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
    foreach lef [lsort [glob $views/*.lef]] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design foreshore_pbr
}

# Once the tree stands, the SDC is read with it built, so that port budgets count from the mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
foreach sdc $::env(FLOW_SDC) {
    read_sdc $sdc
}
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Wires take the platform's per-layer values, which are nominal; maximum RC comes with extraction at sign-off.
source $platform/setRC.tcl

# Routed stages extract at maximum RC with the kit's calibre rules, as the sign-off does for the slow corner.
set max_rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre

# A stage that starts from the netlist sets the layers once it has made the tracks.
if {[string match *.odb $::env(STAGE_IN)]} {
    set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer
}

# Decap goes into the gaps first and fill takes what is left. Fill may abut conb_1, so its padding is
# taken off first.
proc fill_rows {} {
    global filler_cells
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $filler_cells
    global_connect
}

# A cell that takes another master with other pins is made anew under its name, place and orientation,
# and its signal nets go back onto the same pins. A pin that the new master lacks is an error unless
# skip_missing is set. Returns the new instance and the nets by pin.
proc remake_instance {inst master {skip_missing 0}} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set nets {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            dict set nets [[$term getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    dict for {pin net} $nets {
        set term [$inst findITerm $pin]
        if {$term ne "NULL"} {
            $term connect $net
        } elseif {!$skip_missing} {
            error "$name: [$master getName] has no pin $pin"
        }
    }
    return [list $inst $nets]
}
