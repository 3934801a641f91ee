# ldl_preprocessor_eco1: release 1.1, the Gram saturation ECO on the release 1.0 database
# Its sources are the patched copy that make builds from eco/.
include = ["signoff/ldl_preprocessor.limits.toml", "signoff/ldl_preprocessor.common.toml", "signoff/ldl_preprocessor.modes.toml"]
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

# Start of the ECO: the routed database of release 1.0
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # The 54 cells of the 1.0 cones that no endpoint reads once the changed endpoints take their
  # new cones, removed by the ECO's sweep (its import step lists them in eco_removed.txt)
  "u_ahb_regs._202_", "u_ahb_regs._203_", "u_ahb_regs._217_", "u_ahb_regs._218_",
  "u_ahb_regs._226_", "u_ahb_regs._227_", "u_ahb_regs._229_", "u_ahb_regs._241_",
  "u_ahb_regs._242_", "u_ahb_regs._257_", "u_ahb_regs._302_", "u_ahb_regs._303_",
  "u_status_cdc._0376_", "u_status_cdc._0377_", "u_status_cdc._0379_", "u_status_cdc._0380_",
  "u_status_cdc._0382_", "u_status_cdc._0383_", "u_status_cdc._0386_", "u_status_cdc._0410_",
  "u_status_cdc._0411_", "u_status_cdc._0412_", "u_status_cdc._0538_", "u_status_cdc._0581_",
  "u_status_cdc._0583_", "u_status_cdc._0584_", "u_status_cdc._0585_", "u_status_cdc._0655_",
  "u_status_cdc._0656_", "u_status_cdc._0659_", "u_status_cdc._0660_", "u_status_cdc._0661_",
  "u_status_cdc._0662_", "u_status_cdc._0663_", "u_status_cdc._0664_", "u_status_cdc._0665_",
  "u_status_cdc._0666_", "u_status_cdc._0667_", "u_status_cdc._0668_", "u_status_cdc._0669_",
  "u_status_cdc._0670_", "u_status_cdc._0671_", "u_status_cdc._0672_", "u_status_cdc._0673_",
  "u_status_cdc._0674_", "u_status_cdc._0675_", "u_status_cdc._0676_", "u_status_cdc._0677_",
  "u_status_cdc._0678_", "u_status_cdc._0684_", "u_status_cdc._0685_", "u_status_cdc._0687_",
  "u_status_cdc._0688_", "u_status_cdc._0691_",
  # The five new flops, which are new sinks of the clock tree
  "u_ahb_regs.int_enable[4]$_DFF_P_", "u_ahb_regs.int_status[4]$_DFF_P_",
  "u_gram_accumulator.gram_saturated$_SDFF_PP0_", "u_status_cdc.batch_saturation$_DFF_P_",
  "u_status_cdc.saturation_pending$_SDFF_PP0_"
]
reason = "the change replaces the cones of 17 endpoints, so the cells that only the old cones used are removed, and its five new flops join the clock leaves beside them"

# Targets of the ECO, set from the synthesis of the patched RTL (specification, section ECO targets)
[[goal]]
figure = "cells_added"
max = 576

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1200

# Faults of this configuration
# The batch gate's enable on its 1.0 logic (design review DR-14), which the saturation run's
# first packet after a reset catches
[[fault]]
name = "batch_gate_enable_1_0"
patch = "tests/faults/batch_gate_enable.patch"
fails = "bench:run/test=saturation"

# The compare without its 0x8000 bound, which no bench input can show; the comparison of the
# layout's netlist with the RTL finds it
[[fault]]
name = "saturation_compare_bound"
patch = "tests/faults/saturation_compare_bound.patch"
fails = "rtl"
release = true
