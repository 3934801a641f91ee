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
export PLACE_SITE = asap7sc7p5t
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
