# Foreshore-PBR layout settings, by stage of the flow

# outline: the bounding box, and the modem notch in its north-east corner as shares of it
set die_width 3260.0
set die_height 2610.0
set notch_width_share 0.45
set notch_height_share 0.40
set core_margin 5.0
set target_utilization 56.0

# macros
set macro_spacing 60.0
set macro_top_pitch 6.9
set macro_top_offset 0.8
set macro_halo 2.0
set macro_orientations {
    tone_bank_0 R0 tone_bank_1 R0 refl_bank_0 MX refl_bank_1 MX
    tone_bank_2 MX tone_bank_3 R0 refl_bank_2 R0 refl_bank_3 R0
    profile R0 fft_work_0 R0 fft_work_1 R0 hop R180
}

# pins
set notch_pin_pitch 4.14
set west_pin_layer met3
set south_pin_layer met2

# power grid
set rail_width 0.48
set strap_width 1.6
set strap_spacing 1.7
set met4_strap_pitch 50.0
set chip_met5_pitch 200.0

# placement
set place_density 0.62
# registers of the checker's compare stage, whose cells keep room for the change order
set eco_room_registers {
    u_intake.u_checker.*amplitude_fail* u_intake.u_checker.*_bound* u_intake.u_checker.ci_* u_intake.u_checker.cq_*
}
set eco_room_sites 1

# routing
set min_routing_layer met1
set max_routing_layer met4

# scan
set scan_chains {eng_clk eng_clk eng_clk eng_clk eng_clk eng_clk hclk mdm_clk}
set scan_skip_pattern {*sync_stage1*}
set scan_band 100.0

# clock tree
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_root_buffer sky130_fd_sc_hd__clkbuf_16
set clock_gate_cells sky130_fd_sc_hd__sdlclkp_*
set clock_cluster_size 24
set clock_cluster_diameter 60
set clock_max_skew 0.20
# The register clock pins may see 150 ps at the typical corner. An aim of 0.25 ns at ss left 16 pins at
# 151 ps there (run 009), so the tree aims at 0.22 ns.
set clock_max_slew 0.22


# timing repair after the tree: setup at the slow corner, hold at both
set setup_margin 0.15
set hold_margin 0.10

# Global routing keeps the router's own capacity per layer: cutting met1 by half and met2 to met4 by
# 0.3 to 0.15 left 10,434 tracks of overflow (run 006), where the full capacity had almost none.
set routing_adjustments {}

# repair on the global routes: share of each slew and capacitance limit kept in hand, in percent
set route_slew_margin 20
set route_cap_margin 20

# antenna repair, decap and fill
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# ECO on the routed design: share of each slew and capacitance limit kept in hand, in percent, and the
# setup slack to aim for in ns
set eco_slew_margin 10
set eco_cap_margin 10
set eco_setup_margin 0.05
# Decap within eco_room um of a new cell makes way for it, and base gates within eco_neighbour_reach um
# may shift unless a path through them has under eco_neighbour_slack ns on the global routes. The
# adder cells of the history rule are 27 sites wide, and with the base cells locked the legalizer took
# them up to 700 um from their inputs.
set eco_room 60
set eco_neighbour_reach 12
set eco_neighbour_slack 0.3
set eco_rounds 2
