# Power grid: met1 rails and met4 straps, met4 straps as the supply pins

source flow/open.tcl

# supplies
# The SRAMs' vccd1 and vssd1 are the same nets as the cells' supplies.
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# core grid
# The met4 straps are the block's supply pins, where the chip's met5 straps will land on them. Every met1
# rail gets a full via stack at each met4 strap of its net, so no horizontal met3 strap is laid: one
# lying on a rail of its own net took that rail's stacks away and left the worst drop of the block.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -spacing $strap_spacing -pitch $met4_strap_pitch \
    -offset [expr {$met4_strap_pitch / 2}]
add_pdn_connect -grid core -layers {met1 met4}

# SRAM rings
# The kit's LEF closes each SRAM's supply rings behind obstructions on met1 to met4, so the grid builder
# cannot reach them. The run-time LEF opens windows on the west and east sides where the GDS has no metal
# (windows.tcl), and a met3 strap in each window runs from the ring to the nearest met4 strap of its net
# in the channel.
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {met3 met4}

pdngen

source $views/windows.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($strap_width * $dbu / 2)}]
# other met3 is kept at the layer's spacing and a fifth of a micron more
set keep [expr {[$met3 getSpacing] + round(0.2 * $dbu)}]

# Supply shapes by layer, to find the channel's met4 straps and to keep clear of other met3 straps.
proc supply_boxes {layer} {
    set found {}
    foreach net {VPWR VGND} {
        foreach wire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $layer} {
                    lappend found [list $net [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $found
}
set straps4 [supply_boxes $met4]
set straps3 [supply_boxes $met3]

# A via of met3 and met4 over the crossing of two straps, made once. Two columns keep its met3 pad on a
# ring 0.48 um from the SRAM's obstruction beyond the window, over met3's spacing of 0.3 um.
set via [$block findVia sram_strap_via]
if {$via eq "NULL"} {
    set via [odb::dbVia_create $block sram_strap_via]
    set rule [$tech findViaGenerateRule M3M4_PR]
    set params [$via getViaParams]
    $params setBottomLayer $met3
    $params setCutLayer [$tech findLayer via3]
    $params setTopLayer $met4
    $params setXCutSize 200
    $params setYCutSize 200
    $params setXCutSpacing 200
    $params setYCutSpacing 200
    $params setNumCutRows 3
    $params setNumCutCols 2
    $params setXBottomEnclosure 90
    $params setYBottomEnclosure 90
    $params setXTopEnclosure 65
    $params setYTopEnclosure 65
    $via setViaParams $params
    $via setViaGenerateRule $rule
}

# Each window takes the first of its two nets that finds a met4 strap in reach with no met3 in the way.
# The strap ends at the middle of the ring, inside the window; every SRAM must end with straps of both nets.
proc try_window {side net ring0 ring1 y0 y1 box width height flip_x flip_y} {
    global dbu half keep macro_spacing straps3 straps4 block met3 via
    set edge [expr {$side eq "west" ? 0 : $width}]
    set ring [expr {round(($ring0 + $ring1) / 2 * $dbu)}]
    set inner $ring
    set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
    set y [expr {[$box yMin] + ($flip_y ? $height - $y : $y)}]
    set inner [expr {[$box xMin] + ($flip_x ? $width - $inner : $inner)}]
    set ring [expr {[$box xMin] + ($flip_x ? $width - $ring : $ring)}]
    set edge [expr {[$box xMin] + ($flip_x ? $width - $edge : $edge)}]
    set outward [expr {$edge < $inner ? -1 : 1}]

    # the nearest met4 strap of the net outside the macro, across the window
    set target {}
    foreach strap $straps4 {
        lassign $strap strap_net x0 sy0 x1 sy1
        if {$strap_net ne $net || $sy0 > $y - $half || $sy1 < $y + $half} continue
        set middle [expr {($x0 + $x1) / 2}]
        if {($middle - $edge) * $outward <= 0} continue
        if {$target eq "" || abs($middle - $edge) < abs([lindex $target 0] - $edge)} {
            set target [list $middle $x0 $x1]
        }
    }
    if {$target eq "" || abs([lindex $target 0] - $edge) > 3 * $macro_spacing * $dbu} {
        return 0
    }
    lassign $target middle x0 x1
    set xa [expr {min($inner, $outward < 0 ? $x0 : $x1)}]
    set xb [expr {max($inner, $outward < 0 ? $x0 : $x1)}]

    # No met3 may come near, of either net, with one exception. A pad of the same net under the met4
    # strap, where a rail's via stack meets it, already has a via3 up to the strap; a strap that covers
    # the pad whole is joined through that via and puts none of its own beside it. Any other met3 breaks
    # the spacing rule, or brings a via that would meet this one.
    set strap_via 1
    foreach strap $straps3 {
        lassign $strap strap_net sx0 sy0 sx1 sy1
        if {!($sx1 + $keep > $xa && $sx0 - $keep < $xb && $sy1 + $keep > $y - $half && $sy0 - $keep < $y + $half)} {
            continue
        }
        if {$strap_net eq $net && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y - $half && $sy1 <= $y + $half} {
            set strap_via 0
            continue
        }
        return 0
    }
    set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    odb::dbSBox_create $wire $met3 $xa [expr {$y - $half}] $xb [expr {$y + $half}] STRIPE
    if {$strap_via} {
        odb::dbSBox_create $wire $via [expr {round($middle)}] $y STRIPE
    }
    odb::dbSBox_create $wire $via $ring $y STRIPE
    lappend straps3 [list $net $xa [expr {$y - $half}] $xb [expr {$y + $half}]]
    return 1
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    set joined [dict create VPWR 0 VGND 0]
    foreach window $sram_windows([$master getName]) {
        lassign $window side y0 y1
        foreach choice [lrange $window 3 end] {
            lassign $choice net ring0 ring1
            if {[try_window $side $net $ring0 $ring1 $y0 $y1 $box [$master getWidth] [$master getHeight] $flip_x $flip_y]} {
                dict incr joined $net
                break
            }
        }
    }
    puts "SRAM supply straps of [$inst getName]: [dict get $joined VPWR] on VPWR, [dict get $joined VGND] on VGND"
    if {[dict get $joined VPWR] == 0 || [dict get $joined VGND] == 0} {
        error "[$inst getName] has no supply strap on one of its nets"
    }
}
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning

write_db $::env(STAGE_OUT)
