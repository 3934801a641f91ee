# Layout flow settings of release 2.1: those of the 1,080 MHz grade, on this release's netlist
include flow/config_1080.mk
FLOW_SETTINGS_BASE = flow/config_1080.mk

# Design
export SYNTH_NETLIST_FILES = build/grade1080_ahb/synth/ldl_preprocessor.v
export SDC_FILE = constraints/func_1080_ahb.sdc
export RESULTS_DIR = build/grade1080_ahb/flow
export SIGNOFF_DIR = build/signoff/ldl_preprocessor_1080_ahb
