# Hand-off views, the trial top and the read-back checks

# Release
# Make keeps RESULTS_DIR on the 1.0 folder, and the recipes give the tools the hand-off's
# layout folder instead, so that the 1.0 stage rules never match the later releases' files.
RELEASE = 1.3
ifeq ($(RELEASE),1.0)
HANDOFF_LAYOUT = $(RESULTS_DIR)
HANDOFF_SIGNOFF = $(SIGNOFF_DIR)
HANDOFF_POWER = $(POWER_DIR)
else ifeq ($(RELEASE),1.1)
HANDOFF_LAYOUT = $(ECO_RESULTS)
HANDOFF_SIGNOFF = $(ECO_SIGNOFF_DIR)
HANDOFF_POWER = $(ECO_POWER_DIR)
else ifeq ($(RELEASE),1.2)
HANDOFF_LAYOUT = $(SPARE_RESULTS)
HANDOFF_SIGNOFF = $(SPARE_SIGNOFF_DIR)
HANDOFF_POWER = $(SPARE_DIR)/power
HANDOFF_EXTRA = --spare-table $(SPARE_TABLE)
else ifeq ($(RELEASE),1.3)
HANDOFF_LAYOUT = $(METAL_RESULTS)
HANDOFF_SIGNOFF = $(METAL_SIGNOFF_DIR)
HANDOFF_POWER = $(METAL_DIR)/power
HANDOFF_EXTRA = --spare-table $(METAL_TABLE) --mask-list $(METAL_MASKS) --scan-chains $(METAL_CHAINS)
HANDOFF_EXTRA_FILES = $(METAL_CHAINS)
else ifeq ($(RELEASE),2.0)
HANDOFF_LAYOUT = $(GRADE_SPARE_RESULTS)
HANDOFF_SIGNOFF = $(GRADE_SIGNOFF_DIR)
HANDOFF_POWER = $(GRADE_DIR)/power
HANDOFF_EXTRA = --spare-table $(GRADE_SPARE_RESULTS)/spare_plan.csv
HANDOFF_SDC = $(GRADE_SDC)
HANDOFF_PERIOD_PS = 925.926
else ifeq ($(RELEASE),2.1)
HANDOFF_LAYOUT = $(AHB_SPARE_RESULTS)
HANDOFF_SIGNOFF = $(AHB_SIGNOFF_DIR)
HANDOFF_POWER = $(AHB_DIR)/power
HANDOFF_EXTRA = --spare-table $(AHB_SPARE_RESULTS)/spare_plan.csv
HANDOFF_SDC = $(AHB_SDC)
HANDOFF_PERIOD_PS = 925.926
else
$(error RELEASE must be 1.0, 1.1, 1.2, 1.3, 2.0 or 2.1, not $(RELEASE))
endif
HANDOFF_SDC ?= $(SDC_FILE)
HANDOFF_PERIOD_PS ?= 1041.667

VIEWS_DIR = $(HANDOFF_LAYOUT)/views
VIEWS_LOG_DIR = $(HANDOFF_LAYOUT)/logs
VIEWS_ENV = RESULTS_DIR=$(HANDOFF_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) SDC_FILE=$(HANDOFF_SDC)
HANDOFF_DIR ?= $(HANDOFF_LAYOUT)/handoff
VIEW_CORNERS = SS TT FF
VIEW_FILES = $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
SIGNOFF_SPEF = $(HANDOFF_SIGNOFF)/parasitics/$(1).spef

.PHONY: views handoff trial-top report-ports port-timing check-views check-views-lef check-views-timing \
    check-views-gds check-views-faults

views: $(VIEW_FILES)

# Abstract and netlists
$(VIEWS_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_LAYOUT)/6_final.odb flow/views.tcl flow/procs.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) VIEW=lef $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/7_views_lef.log

$(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME)_pg.v &: $(HANDOFF_LAYOUT)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS_LOG_DIR)
	$(VIEWS_ENV) VIEW=netlist $(PNR) flow/views.tcl 2>&1 | tee $(VIEWS_LOG_DIR)/7_views_netlist.log

# Timing views
# One session a corner, each with the sign-off's parasitics of that corner, which must have
# been extracted from this layout.
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(HANDOFF_LAYOUT)/6_final.odb $(HANDOFF_LAYOUT)/6_final.def flow/views.tcl \
    flow/procs.tcl $(HANDOFF_SDC) $(HANDOFF_SIGNOFF)/report.json $(call SIGNOFF_SPEF,%)
	@mkdir -p $(VIEWS_LOG_DIR)
	python3 scripts/handoff.py match --def $(HANDOFF_LAYOUT)/6_final.def --report $(HANDOFF_SIGNOFF)/report.json
	$(VIEWS_ENV) VIEW=$* VIEW_SPEF=$(call SIGNOFF_SPEF,$*) $(PNR) flow/views.tcl 2>&1 \
	    | tee $(VIEWS_LOG_DIR)/7_views_$*.log

# Hand-off folder
handoff: $(VIEW_FILES) $(HANDOFF_LAYOUT)/6_final.gds $(HANDOFF_EXTRA_FILES)
	$(PYTHON) scripts/handoff.py collect --design $(DESIGN_NAME) --release $(RELEASE) --results $(HANDOFF_LAYOUT) \
	    --views $(VIEWS_DIR) --signoff $(HANDOFF_SIGNOFF) --power $(HANDOFF_POWER) --corners $(VIEW_CORNERS) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' $(HANDOFF_EXTRA) --out $(HANDOFF_DIR)

# Trial top
# The abstract and the SS view in a small top with one RAM in the notch, routed to a few est_
# pins from outside the block.
export TRIAL_DIR ?= $(HANDOFF_LAYOUT)/trial_top
export TRIAL_BLOCK_LEF ?= $(VIEWS_DIR)/$(DESIGN_NAME).lef
export TRIAL_BLOCK_LIB ?= $(VIEWS_DIR)/$(DESIGN_NAME)_SS.lib
export TRIAL_NETLIST ?= tests/cases/trial_top/ldl_trial_top.v
export TRIAL_RAM ?= fakeram7_64x256
export TRIAL_RAM_CHANNEL ?= 14
export TRIAL_ROUTING_LAYERS ?= M2-M7
export TRIAL_PERIOD_PS ?= $(HANDOFF_PERIOD_PS)

trial-top: $(TRIAL_BLOCK_LEF) $(TRIAL_BLOCK_LIB) $(TRIAL_NETLIST) flow/trial_top.tcl
	@mkdir -p $(TRIAL_DIR)
	$(PNR) flow/trial_top.tcl > $(TRIAL_DIR)/trial_top.log 2>&1; status=$$?; \
	    grep -E '^(Notch|RAM|Block pins|Liberty|Net |Routed|TRIAL TOP)' $(TRIAL_DIR)/trial_top.log; \
	    grep -A20 'TRIAL TOP FAIL' $(TRIAL_DIR)/trial_top.log | tail -n +2; \
	    grep -q '^TRIAL TOP PASS' $(TRIAL_DIR)/trial_top.log && [ $$status -eq 0 ] \
	    || { echo "TRIAL TOP FAIL: see $(TRIAL_DIR)/trial_top.log"; exit 1; }

# Read-back checks
# The hand-off's netlist, SS SPEF and func SDC in a timing session of their own must give
# the sign-off's setup slack at SS.
VIEWS_SPEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_SS.spef
VIEWS_NETLIST ?= $(HANDOFF_DIR)/$(DESIGN_NAME).v
VIEWS_SDC ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_func.sdc
VIEWS_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
VIEWS_GDS ?= $(HANDOFF_DIR)/$(DESIGN_NAME).gds
VIEWS_TOLERANCE_PS ?= 2
VIEWS_CHECK_DIR ?= $(HANDOFF_LAYOUT)/checks

check-views: check-views-lef check-views-timing check-views-gds

# The trial top on the hand-off's own abstract and SS view
check-views-lef:
	$(MAKE) --no-print-directory trial-top TRIAL_BLOCK_LEF=$(VIEWS_LEF) \
	    TRIAL_BLOCK_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_SS.lib TRIAL_DIR=$(VIEWS_CHECK_DIR)/trial_top

check-views-timing:
	@mkdir -p $(VIEWS_CHECK_DIR)
	python3 scripts/check_views_timing.py --pnr "$(PNR)" --script flow/check_views_timing.tcl \
	    --netlist $(VIEWS_NETLIST) --spef $(VIEWS_SPEF) --sdc $(VIEWS_SDC) --report $(HANDOFF_SIGNOFF)/report.json \
	    --tolerance-ps $(VIEWS_TOLERANCE_PS) --log $(VIEWS_CHECK_DIR)/timing.log

check-views-gds:
	$(PYTHON) scripts/check_views_gds.py --gds $(VIEWS_GDS) --lef $(VIEWS_LEF) --tech $(KLAYOUT_TECH_FILE) \
	    --top-layer $(MAX_ROUTING_LAYER)

# Each check must fail on a broken input, and for the reason that the input was broken: a pin
# moved in the abstract, and the flow's own SPEF in place of the sign-off's.
FAULT_DIR = $(VIEWS_CHECK_DIR)/faults
MOVED_PIN ?= est_data[0]

check-views-faults:
	@mkdir -p $(FAULT_DIR)
	python3 scripts/move_lef_pin.py $(VIEWS_LEF) $(FAULT_DIR)/moved_pin.lef --pin '$(MOVED_PIN)' --dx 0.5
	@status=0; \
	$(MAKE) --no-print-directory check-views-lef VIEWS_LEF=$(FAULT_DIR)/moved_pin.lef \
	    VIEWS_CHECK_DIR=$(FAULT_DIR) > $(FAULT_DIR)/lef.log 2>&1 \
	    && { echo "not failed: trial top with a moved pin"; status=1; }; \
	grep -F 'pin $(MOVED_PIN) meets an obstruction' $(FAULT_DIR)/lef.log \
	    || { echo "trial top did not fail on the moved pin, see $(FAULT_DIR)/lef.log"; status=1; }; \
	$(MAKE) --no-print-directory check-views-gds VIEWS_LEF=$(FAULT_DIR)/moved_pin.lef > $(FAULT_DIR)/gds.log 2>&1 \
	    && { echo "not failed: GDS against a moved pin"; status=1; }; \
	grep -F 'pin $(MOVED_PIN): no GDS pin shape' $(FAULT_DIR)/gds.log \
	    || { echo "the GDS check did not fail on the moved pin, see $(FAULT_DIR)/gds.log"; status=1; }; \
	$(MAKE) --no-print-directory check-views-timing VIEWS_SPEF=$(HANDOFF_LAYOUT)/6_final.spef \
	    VIEWS_CHECK_DIR=$(FAULT_DIR) > $(FAULT_DIR)/timing.log 2>&1 \
	    && { echo "not failed: timing with the flow's SPEF"; status=1; }; \
	grep '^VIEWS TIMING FAIL: setup slack' $(FAULT_DIR)/timing.log \
	    || { echo "the timing check did not fail on the slack, see $(FAULT_DIR)/timing.log"; status=1; }; \
	if [ $$status = 0 ]; then echo "VIEWS FAULTS PASS: every check failed its broken input"; \
	else echo "VIEWS FAULTS FAIL"; fi; \
	exit $$status

# Worst setup path of each port interface on the final netlist at SS, for the run record
report-ports:
	@mkdir -p $(VIEWS_CHECK_DIR)
	PORTS_NETLIST=$(HANDOFF_LAYOUT)/6_final.v PORTS_SDC=$(HANDOFF_LAYOUT)/6_final_func.sdc \
	    PORTS_SPEF=$(call SIGNOFF_SPEF,SS) $(PNR) flow/report_ports.tcl > $(VIEWS_CHECK_DIR)/ports.log 2>&1 \
	    || { tail -20 $(VIEWS_CHECK_DIR)/ports.log; exit 1; }
	grep '^PORT PATH' $(VIEWS_CHECK_DIR)/ports.log

# Worst arcs of each port interface in the Liberty views of both releases' hand-off folders, for
# the integration notes; PORT_TIMING_DOC=doc/integration.rst writes the table there
PORT_TIMING_BEFORE ?= $(RESULTS_DIR)/handoff
PORT_TIMING_AFTER ?= $(ECO_RESULTS)/handoff

port-timing:
	python3 scripts/port_timing.py --names 1.0 1.1 \
	    --before $(foreach corner,$(VIEW_CORNERS),$(PORT_TIMING_BEFORE)/$(DESIGN_NAME)_$(corner).lib) \
	    --after $(foreach corner,$(VIEW_CORNERS),$(PORT_TIMING_AFTER)/$(DESIGN_NAME)_$(corner).lib) \
	    $(if $(PORT_TIMING_DOC),--doc $(PORT_TIMING_DOC))
