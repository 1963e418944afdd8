# Foreshore-PBR constraints, scan shift at 25 MHz

# clocks
create_clock -name eng_clk -period 40.0 [get_ports eng_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name mdm_clk -period 40.0 [get_ports mdm_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Shift mode makes every scan flop take SCD and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Shift mode bypasses the reset synchronizers to the reset ports.
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM Liberty asks 0.04 ns at address and mask pins, which no cell meets; those pins are held to this limit.
set_max_transition 1.5 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# Port budgets count from the mean clock arrival at the registers, which is the clock itself before the tree.
source /opt/signoff/sdc.tcl
set at_clock [dict create]
foreach clock {eng_clk hclk mdm_clk} {
    dict set at_clock $clock [at_mean_arrival $clock]
}

# functional ports at 40% of the shift period
set shift_delay 16.0
set tone_in [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}[dict get $at_clock mdm_clk] -max $shift_delay $tone_in
set_input_delay {*}[dict get $at_clock mdm_clk] -min 0.0 $tone_in
set_output_delay {*}[dict get $at_clock mdm_clk] -max $shift_delay [get_ports tone_ready]
set_output_delay {*}[dict get $at_clock mdm_clk] -min 0.0 [get_ports tone_ready]
set ahb_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_out [get_ports {hreadyout hrdata[*] hresp irq}]
set_input_delay {*}[dict get $at_clock hclk] -max $shift_delay $ahb_in
set_input_delay {*}[dict get $at_clock hclk] -min 0.0 $ahb_in
set_output_delay {*}[dict get $at_clock hclk] -max $shift_delay $ahb_out
set_output_delay {*}[dict get $at_clock hclk] -min 0.0 $ahb_out
set result_out [get_ports {res_valid res_data[*] rej_valid rej_path[*] rej_channel[*]}]
set_input_delay {*}[dict get $at_clock eng_clk] -max $shift_delay [get_ports res_ready]
set_input_delay {*}[dict get $at_clock eng_clk] -min 0.0 [get_ports res_ready]
set_output_delay {*}[dict get $at_clock eng_clk] -max $shift_delay $result_out
set_output_delay {*}[dict get $at_clock eng_clk] -min 0.0 $result_out

# scan chains: six on eng_clk, one on hclk, one on mdm_clk
set scan_clocks {eng_clk eng_clk eng_clk eng_clk eng_clk eng_clk hclk mdm_clk}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [lindex $scan_clocks $chain]
    set delay [expr {0.4 * [get_property [get_clocks $clock] period]}]
    set_input_delay {*}[dict get $at_clock $clock] -max $delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}[dict get $at_clock $clock] -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}[dict get $at_clock $clock] -max $delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}[dict get $at_clock $clock] -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# The tester holds hresetn high through shift. Its path to hreadyout acts only while a captured
# access waits for the fabric side to leave reset, so it is not timed against the shift budgets.
set_false_path -setup -from [get_ports hresetn] -to [get_ports hreadyout]
