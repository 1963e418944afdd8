# Layout picture from a DEF, drawn by OpenROAD's viewer

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(MACRO_VIEWS)/*.lef]] {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Offscreen, the viewer draws only a named area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
save_image -width $::env(IMAGE_WIDTH) -area $area [file normalize $::env(IMAGE_OUT)]

# Routing demand of the placement (RUDY), as a second picture
if {[info exists ::env(IMAGE_CONGESTION)]} {
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -width $::env(IMAGE_WIDTH) -area $area [file normalize $::env(IMAGE_CONGESTION)]
}
