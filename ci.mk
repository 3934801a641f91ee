# Landing checks; scripts/ci.py runs them in order and prints the count

.PHONY: ci check-generated check-released signoff-bench signoff-design equivalence-placed signoff-early \
    ci-eco1-design ci-eco3-design ci-grade1080-bench ci-grade1080-equivalence ci-ahb-bench ci-ahb-equivalence

CI_DIR = build/ci
RESULTS_DIR ?= build/flow

ci:
	python3 scripts/ci.py

# Generated files equal what their generators write now
check-generated:
	mkdir -p $(CI_DIR)/generated/cases
	python3 model/recip_table.py --sv $(CI_DIR)/generated/ldl_recip_table_pkg.sv
	cmp $(CI_DIR)/generated/ldl_recip_table_pkg.sv rtl/ldl_recip_table_pkg.sv
	python3 scripts/gen_schedule.py --output $(CI_DIR)/generated/ldl_schedule_pkg.sv
	cmp $(CI_DIR)/generated/ldl_schedule_pkg.sv rtl/ldl_schedule_pkg.sv
	python3 model/gen_cases.py --out $(CI_DIR)/generated/cases
	for file in $(CI_DIR)/generated/cases/*; do cmp $$file tests/cases/$$(basename $$file) || exit 1; done

# Sources of the released levels
# The RTL and benches of releases 1.0 to 2.0 are frozen, and a change goes into the patches of a
# new release. The landing checks therefore simulate and draw mutants on releases 2.0 and 2.1
# only, and hold the others to the sources they were signed off with.
check-released:
	sha256sum --check --strict --quiet released_sources.sha256

# Sign-off groups that need only the sources
signoff-design:
	signoff run signoff/ldl_preprocessor.toml --only lock,design -j 8 --out $(CI_DIR)/signoff

ci-eco1-design: eco1-tree
	signoff run signoff/ldl_preprocessor_eco1.toml --only lock,design -j 4 --out build/eco1/ci_signoff

ci-eco3-design: eco3-tree
	signoff run signoff/ldl_preprocessor_eco3.toml --only lock,design -j 4 --out build/eco3/ci_signoff

signoff-bench:
	signoff run signoff/ldl_preprocessor.toml --only lock,design,bench,mutants -j 8 --out $(CI_DIR)/signoff

# The placed netlist, its chains stitched, against the RTL
equivalence-placed: $(RESULTS_DIR)/3_place.odb
	$(MAKE) equivalence NETLIST=$(RESULTS_DIR)/3_place.v

# Constraints and taps on the placed layout
signoff-early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/ldl_preprocessor.toml --early $(RESULTS_DIR)/3_place.def -j 8 --out $(CI_DIR)/early

# Releases 2.0 and 2.1: the sign-off's lock, design, bench and mutant checks, and the placed
# netlist, its chains stitched, against the release's RTL
ci-grade1080-bench: grade1080-tree
	signoff run signoff/ldl_preprocessor_1080.toml --only lock,design,bench,mutants -j $(GRADE_CI_JOBS) \
	    --out $(GRADE_DIR)/ci_signoff

ci-grade1080-equivalence: grade1080-place
	$(MAKE) equivalence NETLIST=$(GRADE_RESULTS)/3_place.v RTL_FILES='$(GRADE_RTL_FILES)' \
	    EQUIV_HINTS=$(GRADE_SYNTH_DIR)/stages EQUIV_DIR=$(GRADE_DIR)/eqcheck/3_place

ci-ahb-bench: ahb-tree
	signoff run $(AHB_CONFIG) --only lock,design,bench,mutants -j $(AHB_CI_JOBS) --out $(AHB_DIR)/ci_signoff

ci-ahb-equivalence: ahb-place
	$(MAKE) equivalence NETLIST=$(AHB_RESULTS)/3_place.v RTL_FILES='$(AHB_RTL_FILES)' \
	    EQUIV_HINTS=$(AHB_SYNTH_DIR)/stages EQUIV_DIR=$(AHB_DIR)/eqcheck/3_place
