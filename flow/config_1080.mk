# Layout flow settings of the 1,080 MHz grade: those of release 1.0, but for what follows
include flow/config.mk

# Design
export SYNTH_NETLIST_FILES = build/grade1080/synth/ldl_preprocessor.v
export SDC_FILE = constraints/func_1080.sdc
export RESULTS_DIR = build/grade1080/flow
export SIGNOFF_DIR = build/signoff/ldl_preprocessor_1080
