# Floorplan: the L outline, the macros along the data flow, pins and taps

source flow/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set notch_x [expr {$die_width * (1.0 - $notch_width_share)}]
set notch_y [expr {$die_height * (1.0 - $notch_height_share)}]

# outline
# The die stays a rectangle, since not every step takes a polygon, and the notch is taken out of it below.
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock met3-$max_routing_layer

# notch
# Rows end at the notch's west edge, and the notch is closed to cells and to wires on every layer we route on.
# The wire obstruction starts half a micron inside the notch, so the block pins on its edges keep their spacing.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $notch_y * $dbu} continue
    set site [$row getSite]
    set sites [expr {int(($notch_x * $dbu - [$box xMin]) / [$site getWidth])}]
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites [$site getWidth]
    }
}
create_blockage -region [list $notch_x $notch_y $die_width $die_height]
foreach layer {met1 met2 met3 met4} {
    create_obstruction -region [list [expr {$notch_x + 0.5}] [expr {$notch_y + 0.5}] $die_width $die_height] -layer $layer
}

# macros
# Banks are found by master and by the index next to their wrapper's name, before it (a generate
# block) or after it (an instance array).
proc find_macros {master pattern} {
    set after [format {%s\\?\[(\d+)\\?\]} $pattern]
    set before [format {\[(\d+)\\?\][^\[]*%s} $pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [$inst getName]
        if {![string match "*${pattern}*" $name]} continue
        if {![regexp $after $name -> index] && ![regexp $before $name -> index]} {
            set index 0
        }
        dict set found $index $inst
    }
    return $found
}

# Each macro goes with its lower left at the site column nearest to x, right of it (up) or left of it
# (down), and its top edge at the grid line nearest to top, above it (up) or below it (down).
# Columns of SRAM routed cleanly with the top edge 0.8 um above a 6.9 um line.
proc place_bank {inst x x_side top top_side orient} {
    global macro_top_pitch macro_top_offset dbu
    set site 0.46
    set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
    set lines [expr {($top - $macro_top_offset) / $macro_top_pitch}]
    set lines [expr {$top_side eq "down" ? floor($lines + 1e-6) : ceil($lines - 1e-6)}]
    set top [expr {$lines * $macro_top_pitch + $macro_top_offset}]
    set columns [expr {$x / $site}]
    set x [expr {($x_side eq "down" ? floor($columns + 1e-6) : ceil($columns - 1e-6)) * $site}]
    $inst setOrient $orient
    $inst setLocation 0 0
    set box [$inst getBBox]
    $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round(($top - $height) * $dbu) - [$box yMin]}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                 [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set tone_banks [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 u_tone_bank]
set refl_banks [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 u_refl_bank]
set fft_banks [find_macros sky130_sram_1kbyte_1rw1r_32x256_8 u_fft_work]
set profile [dict get [find_macros sky130_sram_2kbyte_1rw1r_32x512_8 u_profile] 0]
set hop [dict get [find_macros sky130_sram_1kbyte_1rw1r_8x1024_8 u_hop] 0]
set gap $macro_spacing
set orient $macro_orientations
proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Pins by edge in R0: port 0 has its data on the south edge and its address and controls on the west,
# port 1 its data on the north edge and its address and controls on the east.

# North arm, paths 0 and 1. The tone banks keep R0, so the write, IFFT-load and window data of port 0 face
# south towards the corner of the L. The reflector banks are mirrored (MX), so the checker's read data
# of port 1 face south as well and the channel between the rows carries only their write data.
set top [expr {$die_height - $gap}]
set tone0 [place_bank [dict get $tone_banks 0] $gap up $top down [dict get $orient tone_bank_0]]
set tone1 [place_bank [dict get $tone_banks 1] [expr {[lindex $tone0 2] + $gap}] up $top down [dict get $orient tone_bank_1]]
set top [expr {[lindex $tone0 1] - $gap}]
set refl0 [place_bank [dict get $refl_banks 0] $gap up $top down [dict get $orient refl_bank_0]]
place_bank [dict get $refl_banks 1] [lindex $tone1 0] up $top down [dict get $orient refl_bank_1]

# East arm, paths 2 and 3, in a column on the east edge with the logic to the west, where the port 0
# address pins face. The reflector banks keep R0 and their read data face up the column. Tone bank 3
# keeps R0 and tone bank 2 is mirrored (MX), so the two read-data edges of port 1 share the channel
# between them and each bank's port 0 data take a channel of their own.
set bank [dict get $refl_banks 3]
set top [expr {$gap + [height_of $bank]}]
set refl3 [place_bank $bank [expr {$die_width - $gap - [width_of $bank]}] down $top up [dict get $orient refl_bank_3]]
set bank [dict get $refl_banks 2]
set refl2 [place_bank $bank [expr {[lindex $refl3 0] - $gap - [width_of $bank]}] down $top up [dict get $orient refl_bank_2]]
set bank [dict get $tone_banks 3]
set top [expr {[lindex $refl3 3] + $gap + [height_of $bank]}]
set tone3 [place_bank $bank [expr {$die_width - $gap - [width_of $bank]}] down $top up [dict get $orient tone_bank_3]]
set bank [dict get $tone_banks 2]
set top [expr {[lindex $tone3 3] + $gap + [height_of $bank]}]
set tone2 [place_bank $bank [lindex $tone3 0] down $top up [dict get $orient tone_bank_2]]
if {[lindex $tone2 3] > $notch_y - $gap} {
    error "tone bank 2 ends at [lindex $tone2 3], within $gap um of the notch"
}

# Along the south edge of the corner region: the profile memory first, nearest the result and host logic
# on the west edge, then the two IFFT work memories. All keep R0, so the reads of port 1 face north.
set box [place_bank $profile $gap up [expr {$gap + [height_of $profile]}] up [dict get $orient profile]]
set south_row_top [lindex $box 3]
foreach index {0 1} {
    set bank [dict get $fft_banks $index]
    set box [place_bank $bank [expr {[lindex $box 2] + $gap}] up [expr {$gap + [height_of $bank]}] up \
        [dict get $orient fft_work_$index]]
}
if {[lindex $box 2] > [lindex $refl2 0] - $gap} {
    error "the IFFT work memories end at [lindex $box 2], within $gap um of reflector bank 2"
}

# The hop memory sits under the notch next to tone bank 2, near the intake at the inner corner. It is
# turned (R180), so the intake's address and read data of port 1 face west and south towards it.
set x [expr {[lindex $tone2 0] - $gap - [width_of $hop]}]
place_bank $hop $x down [expr {$notch_y - $gap}] down [dict get $orient hop]

# channels
# The placer fills the channels between macros, and between macros and the edges, and global routing
# then overflows at their mouths. Every gap of up to three spacings gets a soft blockage: global
# placement keeps out of it, and legalisation and repair may still put cells there.
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
set walls [list [list 0 0 $die_width 0] [list 0 0 0 $die_height] \
                [list 0 $die_height $notch_x $die_height] [list $die_width 0 $die_width $notch_y] \
                [list $notch_x $notch_y $notch_x $die_height] [list $notch_x $notch_y $die_width $notch_y]]
set reach [expr {3 * $gap}]
set channels {}
foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b [concat $boxes $walls] {
        if {$a eq $b} continue
        lassign $b bx0 by0 bx1 by1
        set x0 [expr {max($ax0, $bx0)}]
        set x1 [expr {min($ax1, $bx1)}]
        set y0 [expr {max($ay0, $by0)}]
        set y1 [expr {min($ay1, $by1)}]
        if {$x1 > $x0 && $by0 >= $ay1 && $by0 - $ay1 <= $reach} {
            lappend channels [list $x0 $ay1 $x1 $by0]
        } elseif {$x1 > $x0 && $ay0 >= $by1 && $ay0 - $by1 <= $reach && $b in $walls} {
            lappend channels [list $x0 $by1 $x1 $ay0]
        } elseif {$y1 > $y0 && $bx0 >= $ax1 && $bx0 - $ax1 <= $reach} {
            lappend channels [list $ax1 $y0 $bx0 $y1]
        } elseif {$y1 > $y0 && $ax0 >= $bx1 && $ax0 - $bx1 <= $reach && $b in $walls} {
            lappend channels [list $bx1 $y0 $ax0 $y1]
        }
    }
}
foreach channel $channels {
    create_blockage -region $channel -soft
}

# pins
# The tone port and the modem clock and reset stand on the notch's inner edges as block pins, starting
# at the inner corner; the west edge of the notch takes the low half of the tone word. A rectangular die
# has no boundary there, so each pin is placed on its track, its outer end on the notch edge.
set met3_track 0.68
set met2_track 0.46
set step3 [expr {round($notch_pin_pitch / $met3_track) * $met3_track}]
set step2 [expr {round($notch_pin_pitch / $met2_track) * $met2_track}]
set west_notch [list mdm_clk tone_valid]
set south_notch [list mdm_rst_n tone_ready]
foreach port [$block getBTerms] {
    if {[regexp {^tone_data\[(\d+)\]$} [$port getName] -> bit]} {
        lappend [expr {$bit < 40 ? "west_notch" : "south_notch"}] [$port getName]
    }
}
set west_notch [lsort -dictionary $west_notch]
set south_notch [lsort -dictionary $south_notch]
set y [expr {ceil(($notch_y + 2 * $step3 - $met3_track / 2) / $met3_track) * $met3_track + $met3_track / 2}]
foreach name $west_notch {
    place_pin -pin_name $name -layer $west_pin_layer -location [list [expr {$notch_x - 0.5}] $y] -pin_size {1.0 0.3}
    set y [expr {$y + $step3}]
}
set x [expr {ceil(($notch_x + 2 * $step2 - $met2_track / 2) / $met2_track) * $met2_track + $met2_track / 2}]
foreach name $south_notch {
    place_pin -pin_name $name -layer $south_pin_layer -location [list $x [expr {$notch_y - 0.5}]] -pin_size {0.28 1.0}
    set x [expr {$x + $step2}]
}

# Host, result, reject, scan, and the engine and fabric clocks and resets go on the west edge, in the
# stretch between the south memories and the north arm, a macro spacing clear of each.
set west_pin_start [expr {$south_row_top + $gap}]
set west_pin_end [expr {[lindex $refl0 1] - $gap}]
place_pins -hor_layers $west_pin_layer -ver_layers $south_pin_layer \
    -exclude top:* -exclude bottom:* -exclude right:* \
    -exclude left:0-$west_pin_start -exclude left:$west_pin_end-$die_height

# taps
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(STAGE_OUT)
