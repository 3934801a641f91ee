# Layout flow settings, read by the stage scripts from the environment

# Design and kit
export DESIGN_NAME = ldl_preprocessor
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export NUM_CORES = 8

# Timing at the slow corner (SS, 0.63 V, 100 C)
# The standard cells come first because the first library sets the units (ps, fF).
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export LIB_FILES = $(foreach flavour,RVT LVT SLVT,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_SS_nldm_2*.lib*)) \
    $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*

# Floorplan
export CORE_UTILIZATION = 54
# Outline frozen with the RTL: the height that 54% gave for the frozen netlist
export DIE_HEIGHT = 123.390
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60

# Modes and corners after placement
# The kit ships the FF simple cells of RVT twice under one library name, so the FF pattern
# takes only the 2021 and 2022 releases.
export SLOW_LIB_FILES = $(LIB_FILES)
export FAST_LIB_FILES = $(foreach flavour,RVT LVT SLVT,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_FF_nldm_2[12]*.lib*)) \
    $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
export TYPICAL_LIB_FILES = $(foreach flavour,RVT LVT SLVT,\
    $(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(flavour)_TT_nldm_2*.lib*)) \
    $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_128x64.lib
export SHIFT_SDC_FILE = constraints/shift.sdc
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Clock tree
export PORT_BUFFER = BUFx4_ASAP7_75t_R
export CLOCK_ROUTING_LAYERS = M4-M7
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_MAX_SLEW = 60
export MACRO_CLOCK_GATE = ICGx8DC_ASAP7_75t_R
export MACRO_CLOCK_LEAD = 60
export MACRO_GATE_DELAY = 70
export MACRO_WIRE_DELAY = 1.5
export MACRO_TAP_RADIUS = 50
export MACRO_TAP_GATES = 2
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing
export RAM_PIN_VIA_KEEPOUT = 80
export ROUTING_LAYER_ADJUSTMENT = 0.25
export ROUTE_SETUP_LIMIT = 20
export DETAILED_ROUTE_ITERATIONS = 64
# Pockets in the notch's obstructions in front of each est_ pin while the router works, and the
# guards beside each pin: the router treats an obstruction as wide metal, which needs 72 nm on
# M4 and M5, and the pockets are deeper than the 40 nm end-to-end spacing
export NOTCH_POCKET_DEPTH = 0.15
export NOTCH_POCKET_SIDE = 0.1
export NOTCH_GUARD_GAP = 0.072

# ECO and final
# The ECO mends only what misses, with a little hold in hand for the sign-off's extraction.
export ECO_SETUP_MARGIN = 0
export ECO_HOLD_MARGIN = 2
export SIGNOFF_DIR = build/signoff/$(DESIGN_NAME)
export FILL_CELLS = $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# Leakage recovery
# Cells move to a higher threshold while every setup endpoint at SS keeps 20 ps by the router's
# extraction (about 26 ps by the sign-off's), twice the repair margin of the earlier stages, as
# a reserve for a later hold ECO. Hold endpoints may fall only to 10 ps, and one under that may
# not fall at all.
export LEAKAGE_SETUP_FLOOR = 20
export LEAKAGE_HOLD_FLOOR = 10

# GDS
# The RAMs are abstracts with no layout, so their cells stay empty.
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
export GDS_FILES = $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
export GDS_ALLOW_EMPTY = fake(ram|regfile).*
