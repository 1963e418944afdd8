# Foreshore-PBR with the change order, as an ECO on the routed base revision

include = ["signoff/foreshore_pbr.limits.toml", "signoff/foreshore_pbr.common.toml"]
design = "$eco/source/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/foreshore_pbr.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

# The ECO starts from the base revision's sign-off layout, which make copies to base.def.
[frozen]
start = "$eco/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.history_ratio*", "u_regs.history_rejects*"]
reason = "the change order's 11 new registers (the history ratio field and the history reject count) are clocked from the nearest eng_clk leaves of the existing tree"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
