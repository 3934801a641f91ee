# ldl_preprocessor_eco1: release 1.1, the Gram saturation ECO on the release 1.0 database
# Its sources are the patched copy that make builds from eco/.
include = ["signoff/ldl_preprocessor.limits.toml", "signoff/ldl_preprocessor.common.toml"]
design = "build/eco1/tree/design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its
# runs, and the folder of the layout, which a run on a copy of it can set
[vars]
power_run = "test=workload"
layout = "build/eco1/flow"

[files]
synth = "build/eco1/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The saturation flag joins the held status batch, under the same handshake
[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.batch_saturation"]
reason = "the saturation bit of the status batch is held while the request is up, and the fabric takes it only after its request synchronizer"
