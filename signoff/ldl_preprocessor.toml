# ldl_preprocessor: implementation side of the sign-off
include = ["signoff/ldl_preprocessor.limits.toml", "signoff/ldl_preprocessor.common.toml", "signoff/ldl_preprocessor.modes.toml"]
design = "design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its
# runs, and the folder of the layout, which a run on a copy of it can set
[vars]
power_run = "test=workload"
layout = "build/flow"

[files]
synth = "build/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
