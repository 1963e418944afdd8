# Foreshore-PBR sign-off configuration, as the implementation stands

include = ["signoff/foreshore_pbr.limits.toml", "signoff/foreshore_pbr.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/foreshore_pbr.v"
def = "build/flow/layout/final.def"
gds = "build/flow/layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/foreshore_pbr_func.sdc", "constraints/foreshore_pbr_exceptions.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/foreshore_pbr_shift.sdc", "constraints/foreshore_pbr_exceptions.sdc"]
