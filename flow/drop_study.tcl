# Static drop of one supply net on a layout, before routing, to judge a power grid
#
# The instance powers and the feed boxes come from files, so that a new grid can be judged with the
# currents and feed points of an earlier sign-off. The layer resistances are those of the kit's
# extraction rules at the typical corner.

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net_name $::env(DROP_NET)

# layer resistance, ohms per square and per cut
set ohms {li1 12.2 mcon 9.3 met1 0.125 via 4.5 met2 0.125 via2 3.41 met3 0.047 via3 3.41 met4 0.047 via4 0.38}
dict for {layer value} $ohms {
    [$tech findLayer $layer] setResistance $value
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 1.8
    }
    if {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# instance powers: a line of name and watts each
set file [open $::env(DROP_POWER)]
set watts [dict create]
while {[gets $file line] >= 0} {
    dict set watts [lindex $line 0] [lindex $line 1]
}
close $file
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
    }
}

# The solver feeds a net at its pins, so the supply pins become plain wires and the feed boxes
# (a line of layer and four corners in database units each) become the only pin.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set file [open $::env(DROP_FEEDS)]
while {[gets $file line] >= 0} {
    lassign $line layer x0 y0 x1 y1
    odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
}
close $file
$pin setPlacementStatus FIRM

analyze_power_grid -net $net_name -voltage_file $::env(DROP_OUT)
