# ldl_preprocessor_1080_ahb: release 2.1, the 1,080 MHz grade with the AHB port mended at the
# fabric reset release, built from RTL. Its sources are the copy that make builds from the release
# 2.0 copy and the patches in grade1080_ahb/.
include = ["signoff/ldl_preprocessor_1080.limits.toml", "signoff/ldl_preprocessor.common.toml"]
design = "build/grade1080_ahb/tree/design.json"
patience = 3

# Bench run that gives the activity for power, and the folder of the layout, the final database
# of its spare stage
[vars]
power_run = "test=workload"
layout = "build/grade1080_ahb/spares/flow"

[files]
synth = "build/grade1080_ahb/synth/ldl_preprocessor.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func_1080_ahb.sdc"]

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

# The raw fabric reset also clears the flop that holds an early data phase
[[crossing]]
scheme = "other"
from = ["fabric_rst_n"]
to = ["u_ahb_regs.hold"]
modes = ["func"]
reason = "the raw fabric reset clears the register port's hold flop, so ahb_hreadyout is high while the reset is low; a release inside the flop's recovery window only decides whether that edge counts as one in reset, and the flop has a whole cycle to settle before the bus samples ahb_hreadyout"

# Drop-in: the release keeps the ports, pins and outline of the release 2.0 routed database
[frozen]
start = "build/grade1080/spares/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 drops into the slot of release 2.0, so its ports, pin places, pin order and outline are those of release 2.0"

# Faults of the release, one for each rule of the mend
# A write in the first cycles after the release, dropped as in releases 1.0 to 2.0
[[fault]]
name = "ahb_write_pending_reset"
patch = "tests/faults/ahb_write_pending_reset.patch"
fails = "bench:run/test=fabric_reset"

# ahb_hreadyout falling at the release itself, between two fabric_clk edges
[[fault]]
name = "ahb_ready_raw_reset"
patch = "tests/faults/ahb_ready_raw_reset.patch"
fails = "bench:run/test=fabric_reset"
