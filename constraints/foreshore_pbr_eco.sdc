# Change order: the history rule's exception, alike in both modes

# The history rule compares the whole magnitudes from stage 8 to the end of stage 9. Its operands (the
# magnitudes and the code that the rule holds for each tone) load at least eleven cycles apart, so they
# hold from stage 8 on, which the checker asserts in every simulation.
set_multicycle_path -setup 2 \
    -from [get_cells {u_intake.u_checker.y_magnitude* u_intake.u_checker.history_magnitude* u_intake.u_checker.u_history_rule.ratio*}] \
    -to [get_cells {u_intake.u_checker.u_history_rule.history_ratio_fail*}]
# The hold check stays on the edge that launches the operands.
set_multicycle_path -hold 1 \
    -from [get_cells {u_intake.u_checker.y_magnitude* u_intake.u_checker.history_magnitude* u_intake.u_checker.u_history_rule.ratio*}] \
    -to [get_cells {u_intake.u_checker.u_history_rule.history_ratio_fail*}]
