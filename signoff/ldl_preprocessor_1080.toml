# ldl_preprocessor_1080: release 2.0, the 1,080 MHz grade of release 1.3, built from RTL. Its
# sources are the copy that make builds from the 1.3 copy and the patches in grade1080/.
include = ["signoff/ldl_preprocessor_1080.limits.toml", "signoff/ldl_preprocessor.common.toml"]
design = "build/grade1080/tree/design.json"
patience = 3

# Bench run that gives the activity for power, set by the power figures check for each of its
# runs, and the folder of the layout, which a run on a copy of it can set. The grade's layout is
# the final database of its spare stage.
[vars]
power_run = "test=workload"
layout = "build/grade1080/spares/flow"

[files]
synth = "build/grade1080/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1080.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan ports in functional mode: the limits give them no budget, because they carry nothing with
# scan_en low. The constraints keep half a period each way so that the chain ends stay timed.
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.463]
output_ns = [0.0, 0.463]

# The saturation flag of release 1.1 joins the held status batch, under the same handshake
[[crossing]]
scheme = "qualified"
from = ["u_status_cdc.batch_saturation"]
reason = "the saturation bit of the status batch is held while the request is up, and the fabric takes it only after its request synchronizer"

# Drop-in: the grade keeps the ports, pins and outline of the release 1.3 routed database
[frozen]
start = "build/eco3/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the slot of release 1.x, so its ports, pin places, pin order and outline are those of release 1.3"

# Faults of the grade, one for each class of change
# Class D: the lane's rounding folded into the add of the multiply-subtract
[[fault]]
name = "lane_round_carry"
patch = "tests/faults/grade_lane_round_carry.patch"
fails = "bench:run/test=workload"

# Classes E and F: the reciprocal unit's Newton error taken from three product bits
[[fault]]
name = "recip_newton_error"
patch = "tests/faults/grade_recip_newton_error.patch"
fails = "bench:run/test=workload"

# The STATUS[3] fix of release 2.0
[[fault]]
name = "status_busy_fix"
patch = "tests/faults/grade_status_busy_fix.patch"
fails = "bench:run/test=rule_breaks"

# The grade's period in its functional constraints
[[fault]]
name = "sdc_period"
patch = "tests/faults/grade_sdc_period.patch"
fails = "sdc"

# The drop-in: a pin away from its release 1.3 place
[[fault]]
name = "pin_moved"
build = "python3 tests/faults/pin_moved.py build/grade1080/spares/flow/6_final.def"
fails = "frozen:pins"
