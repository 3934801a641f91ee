# Layout flow settings of the 1,080 MHz grade: those of release 1.0, but for what follows
include flow/config.mk

# Design
export SYNTH_NETLIST_FILES = build/grade1080/synth/ldl_preprocessor.v
export SDC_FILE = constraints/func_1080.sdc
export RESULTS_DIR = build/grade1080/flow
export SIGNOFF_DIR = build/signoff/ldl_preprocessor_1080

# Floorplan
# Every signal pin keeps its layer, centre and size of release 1.x. The table is written from the
# release 1.3 routed DEF by scripts/pin_places.py (make grade1080-pin-places).
export FLOORPLAN_SCRIPT = flow/floorplan_1080.tcl
export PIN_PLACES = flow/pins_1x.csv

# Leakage recovery
# The floors of 1.0 stand at the grade's period. The setup floor is twice the repair margin, kept
# for the hold buffers of a later ECO, and the hold floor is the hold repair margin. Neither the
# delay of a hold buffer, nor the repair margins, nor the 6 ps by which the router's extraction
# reads under the sign-off's shrinks with the period, so 20 ps and 10 ps stay in picoseconds
# and the setup floor grows from 1.9% to 2.2% of the period.
