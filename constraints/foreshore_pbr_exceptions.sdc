# Timing exceptions, alike in both modes

# eng_rst_n is asynchronous: it is bounded to one engine period into its synchronizers and interface resets.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports eng_rst_n]
# eng_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports eng_rst_n]

# hresetn is asynchronous: it is bounded to one engine period into its synchronizers and interface resets.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports hresetn]
# hresetn has no clock, so it has no hold check.
set_false_path -hold -from [get_ports hresetn]

# mdm_rst_n is asynchronous: it is bounded to one engine period into its synchronizers and interface resets.
set_max_delay -ignore_clock_latency 10.0 -from [get_ports mdm_rst_n]
# mdm_rst_n has no clock, so it has no hold check.
set_false_path -hold -from [get_ports mdm_rst_n]

# The clocks are asynchronous. Each crossing goes through pbr_sync or is held while a synchronized
# flag settles, so its path is bounded to one engine period and has no hold check.

# mdm_clk to eng_clk: tone FIFO write pointer (Gray) and the words it qualifies, modem reset state
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks mdm_clk] -to [get_clocks eng_clk]
# mdm_clk to eng_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks mdm_clk] -to [get_clocks eng_clk]

# eng_clk to mdm_clk: tone FIFO read pointer (Gray), engine reset state
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks eng_clk] -to [get_clocks mdm_clk]
# eng_clk to mdm_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks mdm_clk]

# hclk to eng_clk: bridge request with its held address and write data, fabric reset state
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks hclk] -to [get_clocks eng_clk]
# hclk to eng_clk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks eng_clk]

# eng_clk to hclk: bridge acknowledge with its held read data, interrupt level, engine reset state
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks eng_clk] -to [get_clocks hclk]
# eng_clk to hclk: no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks eng_clk] -to [get_clocks hclk]
