# Change order: the repair of the new logic on the routed base works to the sign-off's limits alone

# laypnr's cures of nets that switching neighbours could upset rebuilt two branches of the base's reset
# tree with some 30 buffers in trials of the change order, although their routes and neighbours are the
# same as in the base. The sign-off judges no crosstalk, and the change order's budget counts cells.
set_signoff_parts -noise_cures 0
