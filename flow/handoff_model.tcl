# Liberty timing model of the routed block at one corner

source flow/handoff_open.tcl
read_spef $::env(HANDOFF_SPEF)

# The plain SDC sets no driving cell, since the model would count one into every arc.
read_sdc $::env(HANDOFF_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set cell [[ord::get_db_block] getName]
set model $::env(STAGE_OUT)
write_timing_model -library_name $::env(HANDOFF_NAME)__$corner -cell_name $cell $model

# The SRAMs have a typical view only, and every arc through them, and the clock tree that serves them,
# rests on it. The model says so in its header.
set channel [open $model]
set text [read $channel]
close $channel
set channel [open $model w]
puts $channel "/* $cell at $corner, extracted with $rc RC: an estimate, because the SRAMs inside have a typical view only */"
puts -nonewline $channel $text
close $channel
puts "timing model: $model"
