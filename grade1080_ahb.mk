# Release 2.1: the 1,080 MHz grade with the AHB port mended at the fabric reset release

AHB_DIR ?= build/grade1080_ahb
AHB_SDC = constraints/func_1080_ahb.sdc
AHB_CONFIG = signoff/ldl_preprocessor_1080_ahb.toml

# Sources
# The patches in grade1080_ahb/ apply on top of the release 2.0 copy, in a copy of their own,
# whose design description names the copy's own sources and the release's SDC.
AHB_TREE = $(AHB_DIR)/tree
AHB_PATCHES = $(sort $(wildcard grade1080_ahb/*.patch))
AHB_RTL_FILES = $(addprefix $(AHB_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
AHB_SYNTH_DIR = $(AHB_DIR)/synth
AHB_SYNTH_NETLIST = $(AHB_SYNTH_DIR)/ldl_preprocessor.v

.PHONY: ahb-tree ahb-synth

ahb-tree: $(AHB_TREE)/applied
ahb-synth: $(AHB_SYNTH_NETLIST)

$(AHB_DIR)/tree.inputs: $(GRADE_TREE)/applied $(AHB_PATCHES) grade1080_ahb.mk FORCE
	$(hash_inputs)

$(AHB_TREE)/applied: $(AHB_DIR)/tree.inputs
	rm -rf $(AHB_TREE)
	mkdir -p $(AHB_TREE)
	cp -r $(addprefix $(GRADE_TREE)/,rtl tb model tests design.json) $(AHB_TREE)/
	rm -f $(AHB_TREE)/tb/xcheck_tree.f
	for patch in $(AHB_PATCHES); do \
	    patch -d $(AHB_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(AHB_TREE) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	python3 -c 'import json, sys; path = sys.argv[1]; design = json.loads(open(path).read().replace(sys.argv[3], sys.argv[4])); \
	    design["flow"]["sdc"] = [sys.argv[2]]; \
	    open(path, "w").write(json.dumps(design, indent=1) + "\n")' $(AHB_TREE)/design.json $(AHB_SDC) \
	    '"$(GRADE_TREE)/' '"$(AHB_TREE)/'
	! grep -q '$(GRADE_TREE)/' $(AHB_TREE)/design.json
	sed -e 's#^\(-[yv] \)\?\(rtl\|tb\)/#\1$(AHB_TREE)/\2/#' -e 's#^\(-y \)\(rtl\|tb/models\)$$#\1$(AHB_TREE)/\2#' \
	    tb/xcheck.f > $(AHB_TREE)/tb/xcheck_tree.f
	touch $@

$(AHB_RTL_FILES): $(AHB_TREE)/applied ;

$(AHB_DIR)/synth.inputs: $(AHB_RTL_FILES) $(AHB_SDC) tools/synth.tcl FORCE
	$(hash_inputs)

$(AHB_SYNTH_NETLIST): $(AHB_DIR)/synth.inputs
	$(call synthesize,$(AHB_SYNTH_DIR),$(AHB_RTL_FILES),sdc=$(AHB_SDC))

# Bench and mutants
# The sign-off's bench on the release's copy, at the grade's period, and mutant draws on the
# AHB registers, which the release changes, with the draw settings of release 1.3.
AHB_MUTANT_OUT ?= $(AHB_DIR)/mutant_draws

.PHONY: ahb-bench ahb-mutants

ahb-bench: $(AHB_TREE)/applied
	signoff run $(AHB_CONFIG) --only lock,design,bench -j 4 --out $(AHB_DIR)/bench

ahb-mutants: $(AHB_TREE)/applied
	python3 scripts/mutant_draws.py --config $(AHB_CONFIG) --design $(AHB_TREE)/design.json \
	    --module ldl_ahb_regs --seeds $(MUTANT_DRAW_LAST) --first-seed $(MUTANT_DRAW_FIRST) \
	    --jobs $(MUTANT_DRAW_JOBS) --out $(AHB_MUTANT_OUT)/ahb_regs

# Layout
# The grade's stages, settings and spare stage, on this release's netlist and SDC
AHB_RESULTS = $(AHB_DIR)/flow
AHB_FLOW = $(MAKE) --no-print-directory FLOW_CONFIG=flow/config_1080_ahb.mk

.PHONY: ahb-floorplan ahb-place ahb-cts ahb-route ahb-eco ahb-leakage ahb-final ahb

ahb-floorplan: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) floorplan

ahb-place: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) place

ahb-cts: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) cts

ahb-route: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) route

ahb-eco: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) eco

ahb-leakage: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) leakage

ahb-final: $(AHB_SYNTH_NETLIST)
	$(AHB_FLOW) final

AHB_SPARE_DIR = $(AHB_DIR)/spares
AHB_SPARE_RESULTS = $(AHB_SPARE_DIR)/flow
AHB_SPARES = $(AHB_FLOW) SPARE_DIR=$(AHB_SPARE_DIR) SPARE_START_DB=$(AHB_RESULTS)/6_final.odb \
    SPARE_GROUPS=$(GRADE_SPARE_GROUPS) SPARE_REGION_MIN=$(GRADE_SPARE_REGION_MIN)

.PHONY: ahb-check-spares ahb-check-floorplan ahb-placed-timing

ahb: ahb-final
	$(AHB_SPARES) eco2

ahb-check-spares: ahb
	$(AHB_SPARES) -k eco2-check-floorplan eco2-check-spares

ahb-check-floorplan: ahb-place
	python3 scripts/check_floorplan_planned.py --floorplan $(AHB_RESULTS)/2_floorplan.def \
	    --placed $(AHB_RESULTS)/3_place.def --metrics $(AHB_RESULTS)/3_place.json \
	    --planned-group '$(call spare_counts,$(SPARE_GROUP) $(SPARE_TIES:%=%:tie:1))' \
	    --planned-groups $(GRADE_SPARE_GROUPS) --planned-dense-extra '$(call spare_counts,$(SPARE_DENSE_EXTRA))' \
	    --planned-dense-groups $(GRADE_SPARE_DENSE_GROUPS) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

ahb-placed-timing: ahb-place
	@mkdir -p $(AHB_DIR)/placed_timing
	TIMING_DB=$(AHB_RESULTS)/3_place.odb TIMING_CORNER=slow TIMING_PARASITICS=placement CHECK_THREADS=$(NUM_CORES) \
	    SDC_FILE=$(AHB_SDC) $(PNR) scripts/setup_endpoints.tcl > $(AHB_DIR)/placed_timing/endpoints.log 2>&1
	grep '^ENDPOINTS' $(AHB_DIR)/placed_timing/endpoints.log
	python3 scripts/worklist.py $(AHB_DIR)/placed_timing/endpoints.log | tee $(AHB_DIR)/placed_timing/worklist.txt

# Landing checks: the sign-off's lock and design checks, and its constraints and taps on the
# placed layout
AHB_CI_JOBS ?= 8

.PHONY: ahb-signoff-design ahb-signoff-early

ahb-signoff-design: $(AHB_TREE)/applied
	signoff run $(AHB_CONFIG) --only lock,design -j $(AHB_CI_JOBS) --out $(AHB_DIR)/ci_signoff

ahb-signoff-early: ahb-place
	signoff run $(AHB_CONFIG) --early $(AHB_RESULTS)/3_place.def -j $(AHB_CI_JOBS) --out $(AHB_DIR)/ci_early

# Sign-off and own checks, on the final database of the spare stage, as for release 2.0
AHB_SIGNOFF_DIR = build/signoff/ldl_preprocessor_1080_ahb
AHB_CHECK_VARS = RESULTS_DIR=$(AHB_SPARE_RESULTS) SIGNOFF_DIR=$(AHB_SIGNOFF_DIR) \
    CHECKS_DIR=$(AHB_DIR)/checks POWER_DIR=$(AHB_DIR)/power POWER_CONFIG=$(AHB_CONFIG) \
    CHECK_NETLIST=$(AHB_SPARE_RESULTS)/6_final.v CLOCK_TREE_DBS=$(AHB_SPARE_RESULTS)/6_final.odb \
    CLOCK_TREE_SDC=$(AHB_SDC) \
    XCHECK_SIMULATOR='$(SIM) -f $(AHB_TREE)/tb/xcheck_tree.f --top ldl_xcheck_tb --timescale 1ns/1ps' \
    SCAN_FLUSH_FLAGS='--spare-prefix $(SPARE_PREFIX)' CLOCK_GATING_FLAGS='--spare-prefix $(SPARE_PREFIX)'

.PHONY: ahb-signoff ahb-checks

# The frozen check compares with the release 2.0 layout, so that is built first.
ahb-signoff: grade1080 ahb $(AHB_TREE)/applied $(AHB_SYNTH_NETLIST)
	status=0; \
	$(SIGNOFF) run $(AHB_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k ahb-checks || status=1; \
	exit $$status

ahb-checks: ahb-check-spares ahb-recurrence
	$(MAKE) --no-print-directory -k $(AHB_CHECK_VARS) $(ECO_CHECKS)

# Pivot recurrence from the schedule generator, whose package must equal the one in the copy
.PHONY: ahb-recurrence

ahb-recurrence: $(AHB_TREE)/applied
	@mkdir -p $(AHB_DIR)/schedule
	python3 scripts/gen_schedule.py --output $(AHB_DIR)/schedule/ldl_schedule_pkg.sv | grep '^LANES 4:'
	cmp $(AHB_DIR)/schedule/ldl_schedule_pkg.sv $(AHB_TREE)/rtl/ldl_schedule_pkg.sv

# Picture of the routed layout with its spares
AHB_PICTURE = doc/images/grade1080_ahb.png

.PHONY: ahb-picture

ahb-picture: ahb
	@mkdir -p $(AHB_DIR)/logs
	PICTURE_DEF=$(AHB_SPARE_RESULTS)/6_final.def PICTURE_FILE=$(AHB_PICTURE) PICTURE_WIDTH=720 QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -exit flow/picture.tcl 2>&1 | tee $(AHB_DIR)/logs/picture.log

# Erratum of releases 1.0 to 2.0
# The release's bench, with the 2.0 ID, on the 2.0 copy: the fabric_reset run must fail, and
# only on the port's behaviour at the release. The error limit is raised so that the run goes
# through every release case instead of stopping at the twentieth error.
AHB_ERRATUM_DIR = $(AHB_DIR)/reset_erratum
AHB_ERRATUM_EXPECT = ^ERROR (ahb_hreadyout (changed to|[01] at edge|low for)|INT_ENABLE written .*read 0x00000000|ID read 0x00000000|STATUS after a QUEUE write at the first edge after the release: read 0x00000000)

.PHONY: ahb-reset-erratum

ahb-reset-erratum: $(GRADE_TREE)/applied grade1080_ahb/bench.patch
	rm -rf $(AHB_ERRATUM_DIR)
	mkdir -p $(AHB_ERRATUM_DIR)
	cp -r $(addprefix $(GRADE_TREE)/,rtl tb tests design.json) $(AHB_ERRATUM_DIR)/
	patch -d $(AHB_ERRATUM_DIR) -p1 -s --no-backup-if-mismatch < grade1080_ahb/bench.patch
	sed -i 's/ID_VALUE = 32.h4C44_4C05;/ID_VALUE = 32'"'"'h4C44_4C04;/' $(AHB_ERRATUM_DIR)/tb/ldl_preprocessor_tb.sv
	grep -q "ID_VALUE = 32'h4C44_4C04;" $(AHB_ERRATUM_DIR)/tb/ldl_preprocessor_tb.sv
	sed -i 's/MAX_ERRORS = 20;/MAX_ERRORS = 1000;/' $(AHB_ERRATUM_DIR)/tb/ldl_preprocessor_tb.sv
	grep -q "MAX_ERRORS = 1000;" $(AHB_ERRATUM_DIR)/tb/ldl_preprocessor_tb.sv
	-(cd $(AHB_ERRATUM_DIR) && $(SIM) -f tb/bench.f --top ldl_preprocessor_tb --seed 1 \
	    +test=fabric_reset +cases=tests/cases +period_ns=$(GRADE_PERIOD_NS)) > $(AHB_ERRATUM_DIR)/fabric_reset.log 2>&1
	python3 scripts/listed_miss.py $(AHB_ERRATUM_DIR)/fabric_reset.log --key ahb-reset-first-access \
	    --pending signoff/pending --expect '$(AHB_ERRATUM_EXPECT)'
