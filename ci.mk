# Landing checks; scripts/ci.py runs them in order and prints the count

.PHONY: ci check-generated signoff-bench equivalence-placed signoff-early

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

# Sign-off groups that need only the sources
signoff-bench:
	signoff run signoff/ldl_preprocessor.toml --only lock,design,bench,mutants -j 8 --out $(CI_DIR)/signoff

# The placed netlist, its chains stitched, against the RTL
equivalence-placed: $(RESULTS_DIR)/3_place.odb
	$(MAKE) equivalence NETLIST=$(RESULTS_DIR)/3_place.v

# Constraints and taps on the placed layout
signoff-early: $(RESULTS_DIR)/3_place.odb
	signoff run signoff/ldl_preprocessor.toml --early $(RESULTS_DIR)/3_place.def -j 8 --out $(CI_DIR)/early
