# Limits on the routed clock trees, at every corner and mode, in ns (see the specification, Clock trees)

# skew at the registers: a tenth of each clock's period
set clock_skew_limits {eng_clk 1.0 hclk 2.0 mdm_clk 3.1}

# insertion delay from the clock port to the registers and SRAM clock pins
set clock_insertion_limits {eng_clk 6.0 hclk 6.0 mdm_clk 6.0}
