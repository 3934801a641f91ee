# Release 2.0, the 1,080 MHz grade

GRADE_DIR ?= build/grade1080
GRADE_SDC = constraints/func_1080.sdc

.PHONY: grade1080-worklist

# Work list
# The 1.0 routed database as the route stage wrote it, before the leakage stage traded its
# slack for higher thresholds, timed at SS with the grade's SDC.
GRADE_WORKLIST_DB ?= $(RESULTS_DIR)/5_route.odb

grade1080-worklist: $(GRADE_WORKLIST_DB)
	@mkdir -p $(GRADE_DIR)/worklist
	TIMING_DB=$(GRADE_WORKLIST_DB) TIMING_CORNER=slow CHECK_THREADS=4 SDC_FILE=$(GRADE_SDC) \
	    $(PNR) scripts/setup_endpoints.tcl > $(GRADE_DIR)/worklist/endpoints.log 2>&1
	python3 scripts/worklist.py $(GRADE_DIR)/worklist/endpoints.log | tee $(GRADE_DIR)/worklist/worklist.txt

# Sources
# The patches in grade1080/ apply on top of the release 1.3 patched copy, in a copy of their
# own. The copy's design description names the copy's own sources (the 1.3 copy's names them
# under its own folder), gives core_clk the grade's period, which the sign-off's bench runs take,
# and names the grade's SDC.
GRADE_TREE = $(GRADE_DIR)/tree
GRADE_PATCHES = $(sort $(wildcard grade1080/*.patch))
GRADE_PERIOD_NS = 0.925926
GRADE_RTL_FILES = $(addprefix $(GRADE_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
GRADE_SYNTH_DIR = $(GRADE_DIR)/synth
GRADE_SYNTH_NETLIST = $(GRADE_SYNTH_DIR)/ldl_preprocessor.v

.PHONY: grade1080-tree grade1080-synth grade1080-unit-tests grade1080-bench

grade1080-tree: $(GRADE_TREE)/applied
grade1080-synth: $(GRADE_SYNTH_NETLIST)

# The list of patches is hashed, so that a patch taken out also makes the copy again.
$(GRADE_DIR)/tree.inputs: $(ECO3_TREE)/applied $(GRADE_PATCHES) grade1080.mk FORCE
	$(hash_inputs)

$(GRADE_TREE)/applied: $(GRADE_DIR)/tree.inputs
	rm -rf $(GRADE_TREE)
	mkdir -p $(GRADE_TREE)
	cp -r $(addprefix $(ECO3_TREE)/,rtl tb model tests design.json) $(GRADE_TREE)/
	rm -f $(GRADE_TREE)/tb/xcheck_tree.f
	for patch in $(GRADE_PATCHES); do \
	    patch -d $(GRADE_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(GRADE_TREE) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.loads(open(path).read().replace(sys.argv[4], sys.argv[5])); \
	    clock = next(c for c in design["clocks"] if c["port"] == "core_clk"); \
	    clock.update(period_ns=float(sys.argv[2]), target_ns=float(sys.argv[2])); \
	    design["flow"]["sdc"] = [sys.argv[3]]; \
	    open(path, "w").write(json.dumps(design, indent=1) + "\n")' $(GRADE_TREE)/design.json $(GRADE_PERIOD_NS) $(GRADE_SDC) \
	    '"$(ECO3_TREE)/' '"$(GRADE_TREE)/'
	! grep -q '$(ECO3_TREE)/' $(GRADE_TREE)/design.json
	sed -e 's#^\(-[yv] \)\?\(rtl\|tb\)/#\1$(GRADE_TREE)/\2/#' -e 's#^\(-y \)\(rtl\|tb/models\)$$#\1$(GRADE_TREE)/\2#' \
	    tb/xcheck.f > $(GRADE_TREE)/tb/xcheck_tree.f
	touch $@

$(GRADE_RTL_FILES): $(GRADE_TREE)/applied ;

# Synthesis of the grade, at its own SDC
$(GRADE_DIR)/synth.inputs: $(GRADE_RTL_FILES) $(GRADE_SDC) tools/synth.tcl FORCE
	$(hash_inputs)

$(GRADE_SYNTH_NETLIST): $(GRADE_DIR)/synth.inputs
	$(call synthesize,$(GRADE_SYNTH_DIR),$(GRADE_RTL_FILES),sdc=$(GRADE_SDC))

# Unit and engine testbenches of the grade's copy, run as for release 1.3
GRADE_UNIT_DIR = $(GRADE_DIR)/units

grade1080-unit-tests: $(GRADE_TREE)/applied
	@mkdir -p $(GRADE_UNIT_DIR)
	@passed=0; failed=0; \
	for list in $(ECO_UNIT_LISTS); do \
	    top=$$(basename $$list .f); \
	    log=$(GRADE_UNIT_DIR)/$$top.log; \
	    if (cd $(GRADE_TREE) && $(SIM) -f $$list --top $$top --seed 1) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$top"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$top (log $$log)"; grep -m 5 -e ERROR -e 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	PYTHONPATH=$(abspath scripts) python3 -m pytest -q $(GRADE_TREE)/tests/engine || failed=$$((failed + 1)); \
	PYTHONPATH=$(abspath scripts) python3 $(GRADE_TREE)/tests/engine/run_engine_tb.py \
	    --build $(abspath $(GRADE_DIR)/engine) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# The sign-off's bench on the grade's copy, at its period
grade1080-bench: $(GRADE_TREE)/applied
	signoff run signoff/ldl_preprocessor_1080.toml --only lock,design,bench -j 4 --out $(GRADE_DIR)/bench

# Mutant draws on the grade's bench, sixteen each: restricted to the update engine, which holds
# the lanes and the reciprocal unit that the grade's patches change, and to the AHB registers and
# the configuration queue, where the STATUS[3] check now holds. The sign-off keeps a module as an
# instance in the mutated netlist, and its bench then does not build where the module has array
# ports, as every other child of the engine has, so the draws take the whole engine.
# MUTANT_DRAW_FIRST, MUTANT_DRAW_LAST and MUTANT_DRAW_JOBS are those of release 1.3.
GRADE_MUTANT_OUT ?= $(GRADE_DIR)/mutant_draws
.PHONY: grade1080-mutants-engine grade1080-mutants-queue-empty

grade1080-mutants-engine: $(GRADE_TREE)/applied
	python3 scripts/mutant_draws.py --config signoff/ldl_preprocessor_1080.toml --design $(GRADE_TREE)/design.json \
	    --module ldl_engine --seeds $(MUTANT_DRAW_LAST) --first-seed $(MUTANT_DRAW_FIRST) \
	    --jobs $(MUTANT_DRAW_JOBS) --out $(GRADE_MUTANT_OUT)/engine

grade1080-mutants-queue-empty: $(GRADE_TREE)/applied
	python3 scripts/mutant_draws.py --config signoff/ldl_preprocessor_1080.toml --design $(GRADE_TREE)/design.json \
	    --module ldl_ahb_regs --module ldl_config_queue --seeds $(MUTANT_DRAW_LAST) --first-seed $(MUTANT_DRAW_FIRST) \
	    --jobs $(MUTANT_DRAW_JOBS) --out $(GRADE_MUTANT_OUT)/queue_empty

# Layout
# The stages of release 1.0 run on the grade's netlist in a make of their own, with the settings
# of flow/config_1080.mk, which include those of 1.0 and set what differs.
GRADE_RESULTS = $(GRADE_DIR)/flow
GRADE_FLOW = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_1080.mk

.PHONY: grade1080-floorplan grade1080-place grade1080-cts grade1080-route grade1080-eco \
    grade1080-leakage grade1080-final grade1080

grade1080-floorplan: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) floorplan

grade1080-place: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) place

grade1080-cts: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) cts

grade1080-route: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) route

grade1080-eco: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) eco

grade1080-leakage: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) leakage

grade1080-final: $(GRADE_SYNTH_NETLIST)
	$(GRADE_FLOW) final

# Pins of release 1.x, which the grade's floorplan keeps, written from the 1.3 routed DEF
.PHONY: grade1080-pin-places

grade1080-pin-places: $(METAL_RESULTS)/6_final.odb
	python3 scripts/pin_places.py --def $(METAL_RESULTS)/6_final.def --out flow/pins_1x.csv

# Spares
# The spare stage of release 1.2 runs on the grade's final database, with the 1.2 recipe, grid
# and keep-outs, so that the grade's masks carry spares for later metal-only changes. Its final
# database and GDS are the grade's layout.
GRADE_SPARE_DIR = $(GRADE_DIR)/spares
GRADE_SPARE_RESULTS = $(GRADE_SPARE_DIR)/flow
# The recipe and its 20 um reach are those of 1.2, and the groups that follow from the grade's
# free rows are the grade's plan (specification, section Release 2.0, Spare plan), which the
# spare check holds.
GRADE_SPARE_GROUPS = 69
GRADE_SPARE_REGION_MIN = ahb_registers=1,status_crossing=1,tone_scheduler=3,output_stage=6
GRADE_SPARES = $(GRADE_FLOW) SPARE_DIR=$(GRADE_SPARE_DIR) SPARE_START_DB=$(GRADE_RESULTS)/6_final.odb \
    SPARE_GROUPS=$(GRADE_SPARE_GROUPS) SPARE_REGION_MIN=$(GRADE_SPARE_REGION_MIN)

.PHONY: grade1080-spare-plan grade1080-spares grade1080-check-spares

grade1080-spare-plan: grade1080-final
	$(GRADE_SPARES) eco2-plan

grade1080-spares: grade1080-final
	$(GRADE_SPARES) eco2-final

grade1080: grade1080-final
	$(GRADE_SPARES) eco2

# The floorplan check with the spares that the stage placed, and the spare check against the
# grade's plan
grade1080-check-spares: grade1080
	$(GRADE_SPARES) -k eco2-check-floorplan eco2-check-spares

# Floorplan check
# The spare groups join the grade's routed database in a later stage, so the starting
# utilization is judged with the plan's spare and tie cells added: every one of the grade's
# groups, and the clock gate of each group in a dense region (the sum of its region counts).
GRADE_SPARE_DENSE_GROUPS = 11

.PHONY: grade1080-check-floorplan

grade1080-check-floorplan: grade1080-place
	python3 scripts/check_floorplan_planned.py --floorplan $(GRADE_RESULTS)/2_floorplan.def \
	    --placed $(GRADE_RESULTS)/3_place.def --metrics $(GRADE_RESULTS)/3_place.json \
	    --planned-group '$(call spare_counts,$(SPARE_GROUP) $(SPARE_TIES:%=%:tie:1))' \
	    --planned-groups $(GRADE_SPARE_GROUPS) --planned-dense-extra '$(call spare_counts,$(SPARE_DENSE_EXTRA))' \
	    --planned-dense-groups $(GRADE_SPARE_DENSE_GROUPS) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# Placed timing
# Every setup endpoint of the grade's placed database below the margin, in both modes at SS, with
# the wires estimated from the placement, grouped by unit and register as the work list is.
.PHONY: grade1080-placed-timing

grade1080-placed-timing: grade1080-place
	@mkdir -p $(GRADE_DIR)/placed_timing
	TIMING_DB=$(GRADE_RESULTS)/3_place.odb TIMING_CORNER=slow TIMING_PARASITICS=placement CHECK_THREADS=$(NUM_CORES) \
	    SDC_FILE=$(GRADE_SDC) $(PNR) scripts/setup_endpoints.tcl > $(GRADE_DIR)/placed_timing/endpoints.log 2>&1
	grep '^ENDPOINTS' $(GRADE_DIR)/placed_timing/endpoints.log
	python3 scripts/worklist.py $(GRADE_DIR)/placed_timing/endpoints.log | tee $(GRADE_DIR)/placed_timing/worklist.txt

# Landing checks of the grade: the sign-off's lock and design checks on its configuration, and
# its constraints and taps on the placed layout
GRADE_CI_JOBS ?= 8

.PHONY: grade1080-signoff-design grade1080-signoff-early

grade1080-signoff-design: $(GRADE_TREE)/applied
	signoff run signoff/ldl_preprocessor_1080.toml --only lock,design -j $(GRADE_CI_JOBS) --out $(GRADE_DIR)/ci_signoff

grade1080-signoff-early: grade1080-place
	signoff run signoff/ldl_preprocessor_1080.toml --early $(GRADE_RESULTS)/3_place.def -j $(GRADE_CI_JOBS) \
	    --out $(GRADE_DIR)/ci_early

# Sign-off and own checks of the grade, on the final database of its spare stage
# The own checks are those of release 1.2 at the grade's constraints, the spare and floorplan
# checks of the grade's own plan, and the pivot recurrence from the schedule generator, whose
# package must equal the one in the grade's copy.
GRADE_SIGNOFF_DIR = build/signoff/ldl_preprocessor_1080
GRADE_CHECK_VARS = RESULTS_DIR=$(GRADE_SPARE_RESULTS) SIGNOFF_DIR=$(GRADE_SIGNOFF_DIR) \
    CHECKS_DIR=$(GRADE_DIR)/checks POWER_DIR=$(GRADE_DIR)/power POWER_CONFIG=signoff/ldl_preprocessor_1080.toml \
    CHECK_NETLIST=$(GRADE_SPARE_RESULTS)/6_final.v CLOCK_TREE_DBS=$(GRADE_SPARE_RESULTS)/6_final.odb \
    CLOCK_TREE_SDC=$(GRADE_SDC) \
    XCHECK_SIMULATOR='$(SIM) -f $(GRADE_TREE)/tb/xcheck_tree.f --top ldl_xcheck_tb --timescale 1ns/1ps' \
    SCAN_FLUSH_FLAGS='--spare-prefix $(SPARE_PREFIX)' CLOCK_GATING_FLAGS='--spare-prefix $(SPARE_PREFIX)'

.PHONY: grade1080-signoff grade1080-checks grade1080-recurrence

grade1080-signoff: grade1080 $(GRADE_TREE)/applied $(GRADE_SYNTH_NETLIST)
	status=0; \
	$(SIGNOFF) run signoff/ldl_preprocessor_1080.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k grade1080-checks || status=1; \
	exit $$status

grade1080-checks: grade1080-check-spares grade1080-recurrence
	$(MAKE) --no-print-directory -k $(GRADE_CHECK_VARS) $(ECO_CHECKS)

grade1080-recurrence: $(GRADE_TREE)/applied
	@mkdir -p $(GRADE_DIR)/schedule
	python3 scripts/gen_schedule.py --output $(GRADE_DIR)/schedule/ldl_schedule_pkg.sv | grep '^LANES 4:'
	cmp $(GRADE_DIR)/schedule/ldl_schedule_pkg.sv $(GRADE_TREE)/rtl/ldl_schedule_pkg.sv

# Picture of the grade's routed layout with its spares
GRADE_PICTURE = doc/images/grade1080.png

.PHONY: grade1080-picture

grade1080-picture: grade1080
	@mkdir -p $(GRADE_DIR)/logs
	PICTURE_DEF=$(GRADE_SPARE_RESULTS)/6_final.def PICTURE_FILE=$(GRADE_PICTURE) PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(GRADE_DIR)/logs/picture.log
