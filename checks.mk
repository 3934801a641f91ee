# Checks of the targets that the sign-off command does not measure

-include tools/checks.mk

CHECKS_DIR ?= build/checks
CHECK_NETLIST ?= $(RESULTS_DIR)/6_final.v
CLOCK_TREE_DBS ?= $(RESULTS_DIR)/4_cts.odb $(RESULTS_DIR)/6_final.odb
CLOCK_TREE_SDC ?= constraints/func.sdc
POWER_DIR ?= build/power
POWER_CONFIG ?= signoff/ldl_preprocessor.toml
MACRO_MODELS = tb/models/fakeram7_64x256.sv tb/models/fakeregfile_128x64.sv
CHECK_THREADS ?= 4
# Further options of the flush and of the clock-gating check, such as the spare flops' prefix
SCAN_FLUSH_FLAGS ?=
CLOCK_GATING_FLAGS ?=

.PHONY: check-scan check-slvt check-clock-gating check-netlist check-scan-faults check-power \
    check-clock-tree clock-tree-cases test-checks check-gds-layers test-gds-layers mutants-accumulator

# Netlist checks
check-scan:
	python3 scripts/scan_flush.py $(CHECK_NETLIST) --simulator "$(SCAN_SIMULATOR)" \
	    $(addprefix --model ,$(MACRO_MODELS)) --work $(CHECKS_DIR)/scan_flush/$(basename $(notdir $(CHECK_NETLIST))) \
	    $(SCAN_FLUSH_FLAGS)

check-slvt:
	python3 scripts/check_vt_share.py $(CHECK_NETLIST)

check-clock-gating:
	python3 scripts/check_clock_gating.py $(CHECK_NETLIST) $(CLOCK_GATING_FLAGS)

check-netlist: check-scan check-slvt check-clock-gating

# Broken copies of the netlist, each of which the flush must fail on a chain
SCAN_FAULTS ?= --cut=3:100 --swap=2:10,9:10 --hold-enable=11:300

check-scan-faults:
	@mkdir -p $(CHECKS_DIR)/scan_faults
	@status=0; number=0; \
	for fault in $(SCAN_FAULTS); do \
	    number=$$((number + 1)); copy=$(CHECKS_DIR)/scan_faults/broken_$$number.v; \
	    python3 tests/scan/break_chain.py $(CHECK_NETLIST) $$copy $$(echo $$fault | tr '=,' '  ') || exit 1; \
	    python3 scripts/scan_flush.py $$copy --simulator "$(SCAN_SIMULATOR)" $(addprefix --model ,$(MACRO_MODELS)) \
	        --work $(CHECKS_DIR)/scan_faults/broken_$$number $(SCAN_FLUSH_FLAGS) > $$copy.log; \
	    tail -1 $$copy.log; \
	    grep -q '^SCAN FLUSH FAIL: .*chain' $$copy.log || { echo "not failed on a chain: $$fault"; status=1; }; \
	done; \
	if [ $$status = 0 ]; then echo "SCAN FAULTS PASS: the flush failed every broken copy"; \
	else echo "SCAN FAULTS FAIL"; fi; \
	exit $$status

# Power figures
# Three sign-off power runs, one after the other, on the routed database.
check-power:
	python3 scripts/check_power.py --config $(POWER_CONFIG) --out $(POWER_DIR)

# Clock tree
# One session for each database and corner. A session that stops before its verdict fails.
CLOCK_TREE_CORNERS ?= slow typical fast

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@status=0; \
	for database in $(CLOCK_TREE_DBS); do \
	    for corner in $(CLOCK_TREE_CORNERS); do \
	        log=$(CHECKS_DIR)/clock_tree/$$(basename $$database .odb).$$corner.log; \
	        CLOCK_TREE_DB=$$database CLOCK_TREE_CORNER=$$corner CLOCK_TREE_SDC=$(CLOCK_TREE_SDC) \
	            CLOCK_TREE_WORK=$(CHECKS_DIR)/clock_tree CHECK_THREADS=$(CHECK_THREADS) \
	            $(PNR) scripts/clock_tree_report.tcl > $$log 2>&1 || status=1; \
	        sed -n '/^\(clock \|CLOCK TREE\)/,$$p' $$log; \
	        grep -q '^CLOCK TREE \(PASS\|FAIL\)' $$log \
	            || { echo "CLOCK TREE FAIL: the report on $$database stopped, see $$log"; status=1; }; \
	    done; \
	done; \
	exit $$status

# Small placed, tree and routed databases for the tests of the clock tree report
clock-tree-cases:
	@mkdir -p $(CHECKS_DIR)/clock_tree_cases
	CASE_DIR=$(CHECKS_DIR)/clock_tree_cases $(PNR) tests/clock_tree/build_cases.tcl \
	    > $(CHECKS_DIR)/clock_tree_cases/build.log 2>&1 || { tail -20 $(CHECKS_DIR)/clock_tree_cases/build.log; exit 1; }

test-checks:
	python3 -m pytest -q tests/scripts/test_scan_flush.py tests/scripts/test_check_vt_share.py \
	    tests/scripts/test_check_clock_gating.py tests/scripts/test_check_power.py \
	    tests/scripts/test_clock_tree_report.py tests/scripts/test_check_floorplan_chains.py \
	    tests/scripts/test_mutant_draws.py tests/scripts/test_worklist.py

# Four-state run: no control output unknown after reset
check-xstate:
	@mkdir -p $(CHECKS_DIR)/xstate
	$(XCHECK_SIMULATOR) > $(CHECKS_DIR)/xstate/run.log 2>&1; status=$$?; tail -2 $(CHECKS_DIR)/xstate/run.log; \
	    grep -q '^XCHECK PASS' $(CHECKS_DIR)/xstate/run.log && [ $$status -eq 0 ]

# Layers of two GDS files
# GDS_BEFORE and GDS_AFTER are the two layouts. GDS_UNCHANGED holds the layers that a metal-only
# change must leave as they are: every layer that the kit's cells draw below M1, with the cell
# boundary, and M1. Each entry is a name from the kit's layer properties or a layer/datatype pair,
# and may be a glob.
GDS_LAYER_NAMES ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
GDS_UNCHANGED ?= well *,P_SUB *,fin *,Gate *,GCut *,Active *,Nselect *,Pselect *,SDT *,LISD *,LIG *,V0 *,\
LVT *,SLVT *,BOUNDARY *,M1 *
GDS_MASKS ?= $(CHECKS_DIR)/gds_layers/masks.csv

check-gds-layers:
	$(if $(and $(GDS_BEFORE),$(GDS_AFTER)),,$(error GDS_BEFORE and GDS_AFTER must name the two GDS files))
	@mkdir -p $(dir $(GDS_MASKS))
	$(PYTHON) scripts/compare_gds_layers.py $(GDS_BEFORE) $(GDS_AFTER) --layer-names $(GDS_LAYER_NAMES) \
	    --unchanged '$(GDS_UNCHANGED)' --masks $(GDS_MASKS) --threads $(CHECK_THREADS)

# The comparison's tests need klayout, which a plain python3 may lack, so they are given the
# flow's interpreter and fail rather than skip when it cannot import klayout.
test-gds-layers:
	PYTHON_EXE=$(PYTHON) python3 -m pytest -q -rs tests/scripts/test_compare_gds_layers.py

# Sixteen mutant draws restricted to the accumulator on the release 1.0 bench (every other child
# of the top kept free of mutants; the top's own wiring stays in each draw), summed by draw
mutants-accumulator:
	python3 scripts/mutant_draws.py --config signoff/ldl_preprocessor.toml --module ldl_gram_accumulator \
	    --seeds 16 --jobs 4 --out $(CHECKS_DIR)/mutant_draws
