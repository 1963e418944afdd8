# The change order's units on their own: engine clock, inputs from flops of the base

create_clock -name eng_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks eng_clk]

# The base's magnitude registers drive six loads each and sit on clock leaves up to 0.45 ns early, so their
# data comes 2 ns into the cycle at the slow corner.
set_input_delay 2.0 -clock eng_clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 2.0 -clock eng_clk [all_outputs]

# The history rule's compare has two cycles into its result (the change order's constraints). The unit
# is built to 15 ns of them, which leaves room for the wires of the ECO's placement.
set_max_delay 15.0 -to [get_cells -quiet history_ratio_fail*]
