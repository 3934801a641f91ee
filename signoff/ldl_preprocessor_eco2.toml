# ldl_preprocessor_eco2: release 1.2, spare cells in the base layers of the release 1.1 database
# Its function is that of release 1.1, so it reads the patched copy and its synthesis.
include = ["signoff/ldl_preprocessor.limits.toml", "signoff/ldl_preprocessor.common.toml", "signoff/ldl_preprocessor.modes.toml"]
design = "build/eco1/tree/design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its
# runs, and the folder of the layout, which a run on a copy of it can set
[vars]
power_run = "test=workload"
layout = "build/eco2/flow"

[files]
synth = "build/eco1/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The saturation flag joins the held status batch, under the same handshake
[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.batch_saturation"]
reason = "the saturation bit of the status batch is held while the request is up, and the fabric takes it only after its request synchronizer"

# Start of the stage: the routed database of release 1.1
# The frozen check compares no filler and refuses an except entry that matches no change, so
# the fillers that the stage takes out under the spares and those it adds (SPAREFILL_*) are
# not listed here; the stage counts them apart.
[frozen]
start = "build/eco1/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare groups and their tie cells (spare_*) are new cells in the base layers, placed in the fill of release 1.1 with their inputs on their own tie nets; their flops and clock gates have their clock pins tied low, so the clock tree lists them as changes"

# Targets of the stage (specification, section Targets of release 1.2). The frozen check does
# not count the 67 TIEHI cells, whose only pin is open, among the cells added.
[[goal]]
figure = "cells_added"
min = 1149
max = 1149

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
min = 67
max = 67

# Faults of this configuration
# A cell of release 1.1 moved to make room for a spare, which the placement keep catches
[[fault]]
name = "start_cell_moved"
build = "python3 tests/faults/start_cell_moved.py build/eco2/flow/6_final.def"
fails = "frozen:placement"

# A spare input on a net of the function instead of its group's tie net. The netlist keep does
# not see it, because the changed pin belongs to an excepted spare cell, so the project's spare
# check must catch it.
[[fault]]
name = "spare_input_on_function"
build = "python3 tests/faults/spare_input_on_function.py build/eco2/flow/6_final.def"
command = "make eco2-check-spares"
says = "not on its group's tie net"
