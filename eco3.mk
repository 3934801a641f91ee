# Release 1.3: queue-empty interrupt, metal-only on the release 1.2 spares

# Sources
# The patches in eco3/ apply on top of the release 1.1 patched copy, in a copy of their own, so
# that the 1.1 copy and its ECO stay as they are. Its synthesis is the reference for the mapping
# onto the spares and for equivalence.
ECO3_DIR ?= build/eco3
ECO3_TREE = $(ECO3_DIR)/tree
ECO3_PATCHES = eco3/rtl.patch $(wildcard eco3/model.patch eco3/vectors.patch eco3/tests.patch eco3/bench.patch)
ECO3_RTL_FILES = $(addprefix $(ECO3_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO3_SYNTH_DIR = $(ECO3_DIR)/synth
ECO3_SYNTH_NETLIST = $(ECO3_SYNTH_DIR)/ldl_preprocessor.v

.PHONY: eco3-tree eco3-synth eco3-model-tests eco3-check-generated eco3-unit-tests

eco3-tree: $(ECO3_TREE)/applied
eco3-synth: $(ECO3_SYNTH_NETLIST)

# Patched copy
# It is made again whenever a source, a 1.1 patch or a 1.3 patch changes.
$(ECO3_TREE)/applied: $(ECO_TREE)/applied $(ECO3_PATCHES) eco3.mk
	rm -rf $(ECO3_TREE)
	mkdir -p $(ECO3_TREE)
	cp -r $(addprefix $(ECO_TREE)/,rtl tb model tests design.json) $(ECO3_TREE)/
	rm -f $(ECO3_TREE)/tb/xcheck_tree.f
	for patch in $(ECO3_PATCHES); do \
	    patch -d $(ECO3_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(ECO3_TREE) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	sed -e 's#^\(-[yv] \)\?\(rtl\|tb\)/#\1$(ECO3_TREE)/\2/#' -e 's#^\(-y \)\(rtl\|tb/models\)$$#\1$(ECO3_TREE)/\2#' \
	    tb/xcheck.f > $(ECO3_TREE)/tb/xcheck_tree.f
	touch $@

$(ECO3_RTL_FILES): $(ECO3_TREE)/applied ;

# Synthesis of the patched RTL, with the settings of release 1.0
$(ECO3_DIR)/synth.inputs: $(ECO3_RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(hash_inputs)

$(ECO3_SYNTH_NETLIST): $(ECO3_DIR)/synth.inputs
	$(call synthesize,$(ECO3_SYNTH_DIR),$(ECO3_RTL_FILES))

# Model tests and vectors of the patched copy
eco3-model-tests: $(ECO3_TREE)/applied
	python3 -m pytest -q $(ECO3_TREE)/tests/model

eco3-check-generated: $(ECO3_TREE)/applied
	rm -rf $(ECO3_DIR)/generated/cases
	mkdir -p $(ECO3_DIR)/generated/cases
	python3 $(ECO3_TREE)/model/gen_cases.py --out $(ECO3_DIR)/generated/cases
	for file in $(ECO3_DIR)/generated/cases/*; do cmp $$file $(ECO3_TREE)/tests/cases/$$(basename $$file) || exit 1; done

# Unit and engine testbenches of the patched copy
# Run as for release 1.1: from the copy's root, passing only on their own BENCH PASS line.
ECO3_UNIT_DIR = $(ECO3_DIR)/units

eco3-unit-tests: $(ECO3_TREE)/applied
	@mkdir -p $(ECO3_UNIT_DIR)
	@passed=0; failed=0; \
	for list in $(ECO_UNIT_LISTS); do \
	    top=$$(basename $$list .f); \
	    log=$(ECO3_UNIT_DIR)/$$top.log; \
	    if (cd $(ECO3_TREE) && $(SIM) -f $$list --top $$top --seed 1) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$top"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$top (log $$log)"; grep -m 5 -e ERROR -e 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	PYTHONPATH=$(abspath scripts) python3 -m pytest -q $(ECO3_TREE)/tests/engine || failed=$$((failed + 1)); \
	PYTHONPATH=$(abspath scripts) python3 $(ECO3_TREE)/tests/engine/run_engine_tb.py \
	    --build $(abspath $(ECO3_DIR)/engine) || failed=$$((failed + 1)); \
	test $$failed -eq 0
