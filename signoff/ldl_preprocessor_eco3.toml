# ldl_preprocessor_eco3: release 1.3, the queue-empty interrupt, built in metal only on the
# spares of the release 1.2 database. Its sources are the copy that make builds from eco/ and
# then eco3/.
include = ["signoff/ldl_preprocessor.limits.toml", "signoff/ldl_preprocessor.common.toml", "signoff/ldl_preprocessor.modes.toml"]
design = "build/eco3/tree/design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its
# runs, and the folder of the layout, which a run on a copy of it can set
[vars]
power_run = "test=workload"
layout = "build/eco3/flow"

[files]
synth = "build/eco3/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The saturation flag joins the held status batch, under the same handshake
[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.batch_saturation"]
reason = "the saturation bit of the status batch is held while the request is up, and the fabric takes it only after its request synchronizer"

# Start of the change: the routed database of release 1.2
# Only metal and vias change. The route of the change reaches M3 at most and takes M1 patches
# at the pins; nets that lose a pin are routed again in full, which removes their old M4
# segments and V3 cuts, so M1 to M4 and V1 to V3 change and the layers above stay as they are.
[frozen]
start = "build/eco2/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change: every cell of release 1.2, fill included, stays in its place, and the masks from V4 up are reused"

# Targets of the change (specification, section Release 1.3: targets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
min = 45
max = 45

# Faults of this configuration
# A used spare moved by one site, which no metal-only change may do
[[fault]]
name = "spare_moved"
build = "python3 tests/faults/spare_moved.py build/eco3/flow/6_final.def"
fails = "frozen:base_layers"

# The INT_STATUS[5] flop clocked from the read gate's leaf, the nearest leaf to it, instead of
# the INT_STATUS gate's: the flop then loads on every read and misses the events and clears
[[fault]]
name = "spare_flop_wrong_leaf"
build = "python3 tests/faults/spare_flop_wrong_leaf.py build/eco3/flow/6_final.def"
fails = "equiv"
