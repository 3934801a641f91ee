# Build of ldl_preprocessor

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tool commands (SYNTH, PNR) and the synthesis rule
-include tools/tools.mk
# Layout settings: those of release 1.0, or a file that includes them and sets what differs
FLOW_CONFIG ?= flow/config.mk
include $(FLOW_CONFIG)
FLOW_SETTINGS = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG)) $(FLOW_SETTINGS_BASE)
include ci.mk
include checks.mk

export RESULTS_DIR ?= build/flow
export SYNTH_NETLIST_FILES ?= $(or $(SYNTH_NETLIST),build/synth/ldl_preprocessor.v)
export SDC_FILE ?= constraints/func.sdc
PYTHON ?= $(or $(PYTHON_EXE),python3)
LOG_DIR = $(RESULTS_DIR)/logs
PICTURE = doc/images/placed.png
ROUTED_PICTURE = doc/images/routed.png

.PHONY: synth floorplan place cts route eco leakage final gds signoff ci-flow picture \
    check-floorplan check-ir-share clean FORCE

synth: $(SYNTH_NETLIST_FILES)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
cts: $(RESULTS_DIR)/4_cts.odb
route: $(RESULTS_DIR)/5_route.odb
eco: $(RESULTS_DIR)/5_eco.odb
leakage: $(RESULTS_DIR)/5_leakage.odb
final: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds
ci-flow: place
picture: $(PICTURE) $(ROUTED_PICTURE)

# Stage inputs
# A stage is redone when the content of one of its inputs changes, not its date: each stage
# depends on a list of input hashes that is only rewritten when it differs.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(FLOW_SETTINGS) flow/procs.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl $(filter-out flow/floorplan.tcl,$(FLOORPLAN_SCRIPT)) $(PIN_PLACES)
PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILE) $(FLOW_SETTINGS) flow/procs.tcl \
    flow/place.tcl flow/scan_stitch.tcl
STAGE_INPUTS = $(SDC_FILE) $(SHIFT_SDC_FILE) $(FLOW_SETTINGS) flow/procs.tcl flow/stages.tcl
CTS_INPUTS = $(RESULTS_DIR)/3_place.odb $(STAGE_INPUTS) flow/cts.tcl
ROUTE_INPUTS = $(RESULTS_DIR)/4_cts.odb $(STAGE_INPUTS) flow/route.tcl
ECO_INPUTS = $(RESULTS_DIR)/5_route.odb $(STAGE_INPUTS) flow/eco.tcl \
    $(wildcard $(SIGNOFF_DIR)/parasitics/SS.spef $(SIGNOFF_DIR)/parasitics/FF.spef)
LEAKAGE_INPUTS = $(RESULTS_DIR)/5_eco.odb $(STAGE_INPUTS) flow/leakage.tcl
FINAL_INPUTS = $(RESULTS_DIR)/5_leakage.odb $(STAGE_INPUTS) flow/final.tcl

define hash_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(LOG_DIR)
	$(PNR) $(1) 2>&1 | tee $(LOG_DIR)/$(notdir $(basename $@)).log
endef

$(RESULTS_DIR)/2_floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/3_place.inputs: $(PLACE_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/4_cts.inputs: $(CTS_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/5_route.inputs: $(ROUTE_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/5_eco.inputs: $(ECO_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/5_leakage.inputs: $(LEAKAGE_INPUTS) FORCE
	$(hash_inputs)

$(RESULTS_DIR)/6_final.inputs: $(FINAL_INPUTS) FORCE
	$(hash_inputs)

# Stages
$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.inputs
	$(call run_stage,$(FLOORPLAN_SCRIPT))

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.inputs
	$(call run_stage,flow/place.tcl)

$(RESULTS_DIR)/4_cts.odb: $(RESULTS_DIR)/4_cts.inputs
	$(call run_stage,flow/cts.tcl)

$(RESULTS_DIR)/5_route.odb: $(RESULTS_DIR)/5_route.inputs
	$(call run_stage,flow/route.tcl)

$(RESULTS_DIR)/5_eco.odb: $(RESULTS_DIR)/5_eco.inputs
	$(call run_stage,flow/eco.tcl)

$(RESULTS_DIR)/5_leakage.odb: $(RESULTS_DIR)/5_leakage.inputs
	$(call run_stage,flow/leakage.tcl)

$(RESULTS_DIR)/6_final.odb: $(RESULTS_DIR)/6_final.inputs
	$(call run_stage,flow/final.tcl)

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb flow/gds.py
	@mkdir -p $(LOG_DIR)
	$(PYTHON) flow/gds.py --def $(RESULTS_DIR)/6_final.def --tech $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(LOG_DIR)/6_gds.log

# Release 1.1, as an ECO on the 1.0 database, release 1.2, spare cells on the 1.1 database, and
# release 1.3, in metal only on the 1.2 spares
include eco.mk
include eco3.mk

# Release 2.0, the 1,080 MHz grade, built from RTL, and release 2.1, the grade with the AHB port
# mended at the fabric reset release, built from RTL
include grade1080.mk
include grade1080_ahb.mk

# Hand-off views, trial top and read-back checks, of release 1.1 unless RELEASE=1.0
include handoff.mk

# Sign-off
# The six releases are signed off two at a time, each followed by its own checks, which run
# whatever the verdict; the target fails if any of them fails. Three side by side need more
# than the machine's 47 GB at their peaks. OWN_CHECKS names further make targets of the
# project's own checks on release 1.0.
SIGNOFF ?= signoff
# Threads of each sign-off run, two of which share the machine
SIGNOFF_JOBS ?= 7
# For instance --record, or --release for a release
SIGNOFF_FLAGS ?=
OWN_CHECKS ?= check-netlist check-xstate check-power check-clock-tree

.PHONY: signoff-1.0

signoff: $(RESULTS_DIR)/6_final.gds $(ECO_RESULTS)/6_final.gds $(SPARE_RESULTS)/6_final.gds \
    $(METAL_RESULTS)/6_final.gds $(ECO_TREE)/applied $(ECO3_TREE)/applied $(ECO3_SYNTH_NETLIST)
	$(MAKE) --no-print-directory grade1080 grade1080-synth
	$(MAKE) --no-print-directory ahb ahb-synth
	$(MAKE) --no-print-directory -k -j 2 --output-sync=target signoff-1.0 eco1-signoff eco2-signoff eco3-signoff \
	    grade1080-signoff ahb-signoff

signoff-1.0: $(RESULTS_DIR)/6_final.gds
	status=0; \
	$(SIGNOFF) run signoff/$(DESIGN_NAME).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-ir-share $(OWN_CHECKS) || status=1; \
	exit $$status

check-ir-share:
	python3 scripts/check_ir_share.py $(SIGNOFF_DIR)/report.json

# Picture and checks
$(PICTURE): $(RESULTS_DIR)/3_place.odb flow/picture.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

$(ROUTED_PICTURE): $(RESULTS_DIR)/6_final.odb flow/picture.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	PICTURE_DEF=$(RESULTS_DIR)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/routed_picture.log

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(RESULTS_DIR)/3_place.def --metrics $(RESULTS_DIR)/3_place.json \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

clean:
	rm -rf $(RESULTS_DIR) $(SYNTH_DIR)
