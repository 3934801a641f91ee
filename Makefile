# Build of ldl_preprocessor

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Tool commands (SYNTH, PNR) and the synthesis rule
-include tools/tools.mk
include flow/config.mk
include ci.mk
include checks.mk

export RESULTS_DIR ?= build/flow
export SYNTH_NETLIST_FILES ?= $(or $(SYNTH_NETLIST),build/synth/ldl_preprocessor.v)
export SDC_FILE ?= constraints/func.sdc
LOG_DIR = $(RESULTS_DIR)/logs
PICTURE = doc/images/placed.png

.PHONY: synth floorplan place ci-flow picture check-floorplan clean FORCE

synth: $(SYNTH_NETLIST_FILES)
floorplan: $(RESULTS_DIR)/2_floorplan.odb
place: $(RESULTS_DIR)/3_place.odb
ci-flow: place
picture: $(PICTURE)

# Stage inputs
# A stage is redone when the content of one of its inputs changes, not its date: each stage
# depends on a list of input hashes that is only rewritten when it differs.
FLOORPLAN_INPUTS = $(SYNTH_NETLIST_FILES) $(SDC_FILE) flow/config.mk flow/procs.tcl \
    flow/floorplan.tcl flow/scan_swap.tcl
PLACE_INPUTS = $(RESULTS_DIR)/2_floorplan.odb $(SDC_FILE) flow/config.mk flow/procs.tcl \
    flow/place.tcl flow/scan_stitch.tcl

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

# Stages
$(RESULTS_DIR)/2_floorplan.odb: $(RESULTS_DIR)/2_floorplan.inputs
	$(call run_stage,flow/floorplan.tcl)

$(RESULTS_DIR)/3_place.odb: $(RESULTS_DIR)/3_place.inputs
	$(call run_stage,flow/place.tcl)

# Picture and checks
$(PICTURE): $(RESULTS_DIR)/3_place.odb flow/picture.tcl
	@mkdir -p $(@D) $(LOG_DIR)
	PICTURE_DEF=$(RESULTS_DIR)/3_place.def PICTURE_FILE=$@ PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(LOG_DIR)/picture.log

check-floorplan: $(RESULTS_DIR)/3_place.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(RESULTS_DIR)/3_place.def --metrics $(RESULTS_DIR)/3_place.json \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

clean:
	rm -rf $(RESULTS_DIR) $(SYNTH_DIR)
