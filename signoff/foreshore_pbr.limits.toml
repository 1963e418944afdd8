# Foreshore-PBR phase-based ranging engine: the specification's limits.
# One flat level. Modes are named func and shift in every SDC and configuration.

kind = "block"
kit = "sky130hd"

# Ceiling on synthesised cells: twice the planned 90,000 placed cells,
# because synthesis settings alone move the count by half.
cells = 180000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "met4"                 # met5 belongs to the chip grid
top_supply_layer = "met4"

[power]
# Supply current for IR drop, per macro instance
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 5.0

[timing]
max_delay_ns = 10.0                # crossing and asynchronous-input bound: one engine period

# Clocks, functional mode (slow corner ss_100C_1v60). All three are asynchronous to each other.
[[timing.clock]]
name = "eng_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "mdm_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.3]

# Scan shift at 25 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Tone stream from the abutting modem, on mdm_clk
[[timing.port]]
name = ["tone_valid", "tone_data*", "tone_ready"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
load_ff = 10.0

# AHB-Lite slave and interrupt, on hclk; the fabric is far
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp", "irq"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# Result stream and reject flag, on eng_clk
[[timing.port]]
name = ["res_valid", "res_ready", "res_data*", "rej_valid", "rej_path*", "rej_channel*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# Scan shift: every port at 40% of the 40 ns shift period
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port and mode, and every port's driver and load
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Throughput: a procedure of four paths and 72 tones takes about 68,000/lanes + 2,200 cycles.
# The bench prints FIGURE procedure_cycles (engine cycles between successive procedure results
# in the sustained workload) and FIGURE lanes (the build's lane count).
[[goal]]
figure = "procedure_cycles_to_budget"
value = "bench_procedure_cycles / (68000 / bench_lanes + 2200)"
max = 1.05

# Outline, fixed at RTL freeze. The L around the modem notch (45% of the width by 40% of the
# height) stays within 7 mm2, so its bounding box, which is the die that sign-off measures,
# stays within 7,000,000 / (1 - 0.45 * 0.40) = 8,536,585 um2. At the measured 4.14 mm2 of cells,
# taps and SRAM, 56% utilization would need an L of about 7.4 mm2, above that bound; utilization
# of the L is measured by the project's own script.
[[goal]]
figure = "die_area_um2"
max = 8536585
