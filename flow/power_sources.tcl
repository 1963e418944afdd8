# Feed points of the supply nets: where the chip's met5 straps cross the block's met4 supply pins

source flow/open.tcl

# The chip's met5 straps are taken to run east to west every chip_met5_pitch um, halfway between multiples of it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
for {set y [expr {$chip_met5_pitch / 2}]} {$y < $die_height} {set y [expr {$y + $chip_met5_pitch}]} {
    lappend lines $y
}

set out [open $::env(STAGE_REPORTS)/power_sources.toml w]
puts $out "\[power\]"
foreach net {VPWR VGND} {
    set points {}
    foreach pin [[$block findBTerm $net] getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] ne "met4"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $lines {
                if {$y * $dbu > [$box yMin] && $y * $dbu < [$box yMax]} {
                    lappend points [format {["met4", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    puts $out "sources.$net = \[\n    [join [lsort -unique $points] ",\n    "],\n\]"
    puts "power sources: $net fed at [llength [lsort -unique $points]] points"
}
close $out
