# Foreshore-PBR with the change order, as an ECO on the routed base revision

include = ["signoff/foreshore_pbr.limits.toml", "signoff/foreshore_pbr.common.toml"]
design = "$eco/source/design.json"

[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/foreshore_pbr.v"
def = "$eco/layout/final.def"
gds = "$eco/layout/final.gds"

# The change order's constraints add the history rule's two-cycle path to the base revision's.
[[mode]]
name = "func"
sdc = ["constraints/foreshore_pbr_func.sdc", "constraints/foreshore_pbr_exceptions.sdc", "constraints/foreshore_pbr_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foreshore_pbr_shift.sdc", "constraints/foreshore_pbr_exceptions.sdc", "constraints/foreshore_pbr_eco.sdc"]

# The ECO starts from the base revision's sign-off layout, which make copies to base.def.
[frozen]
start = "$eco/base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.u_history_fields.*", "u_intake.u_checker.u_history_rule.*"]
reason = "the change order's 15 new registers (the history ratio field and the history reject count in the register file, and the history rule's held code and result beside the amplitude compares) are clocked from eng_clk leaves of the existing tree, one new register per leaf"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved"
max = 300
