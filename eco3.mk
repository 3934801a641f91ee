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

# Metal-only stage on the release 1.2 database
# The gate list (eco3/spare_gates.csv) is mapped onto free spares of the 1.2 spare table, the
# spares are connected, and the changed nets are routed alone with every other wire held, then
# spliced into the database. Only metal and vias change: no cell is added, moved or resized.
METAL_DIR = build/eco3
METAL_RESULTS = $(METAL_DIR)/flow
METAL_START_DB = $(SPARE_RESULTS)/6_final.odb
METAL_GATES = eco3/spare_gates.csv
METAL_REWIRE = eco3/spare_rewire.csv
METAL_PLAN = $(METAL_RESULTS)/metal_plan.csv
METAL_TABLE = $(METAL_RESULTS)/spare_table.csv
# Top routing layers tried in turn; the change takes the lowest with which it routes clean
METAL_TOP_LAYERS = M3 M4 M5

METAL_AVOID_PINS = $(METAL_RESULTS)/metal_avoid_pins.txt
METAL_ENV = RESULTS_DIR=$(METAL_RESULTS) METAL_START_DB=$(METAL_START_DB) METAL_AVOID_PINS=$(METAL_AVOID_PINS) \
    METAL_CONNECT_TCL=$(METAL_RESULTS)/metal_connect_nets.tcl METAL_NETS=$(METAL_RESULTS)/metal_nets.csv \
    SIGNOFF_DIR=$(METAL_DIR)/no_signoff_parasitics

define metal_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(METAL_RESULTS)/logs
	$(METAL_ENV) $(PNR) $(1) 2>&1 | tee $(METAL_RESULTS)/logs/$(2).log
endef

.PHONY: eco3 eco3-map eco3-connect eco3-route eco3-final

# Mapping onto the spares
eco3-map: $(METAL_PLAN)

$(METAL_RESULTS)/metal_1_map.inputs: $(SPARE_RESULTS)/6_final.def $(SPARE_TABLE) $(METAL_GATES) $(METAL_REWIRE) \
    scripts/metal_map.py scripts/check_floorplan.py FORCE
	$(hash_inputs)

$(METAL_PLAN): $(METAL_RESULTS)/metal_1_map.inputs
	@mkdir -p $(METAL_RESULTS)/logs
	python3 scripts/metal_map.py --def $(SPARE_RESULTS)/6_final.def $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	    --table $(SPARE_TABLE) --gates $(METAL_GATES) --rewire $(METAL_REWIRE) --plan $@.new \
	    --tcl $(METAL_RESULTS)/metal_connect_nets.tcl --table-out $(METAL_TABLE) --nets $(METAL_RESULTS)/metal_nets.csv \
	    | tee $(METAL_RESULTS)/logs/metal_1_map.log
	mv $@.new $@

# Connections on the 1.2 database
eco3-connect: $(METAL_RESULTS)/metal_2_connect.odb

$(METAL_RESULTS)/metal_2_connect.inputs: $(METAL_PLAN) $(METAL_START_DB) flow/procs.tcl flow/stages.tcl \
    flow/metal_connect.tcl flow/metal_procs.tcl FORCE
	$(hash_inputs)

$(METAL_RESULTS)/metal_2_connect.odb: $(METAL_RESULTS)/metal_2_connect.inputs
	$(call metal_stage,flow/metal_connect.tcl,metal_2_connect)

# Route of the changed nets with every other wire held, from the lowest top layer up
eco3-route: $(METAL_RESULTS)/metal_3_route.odb

$(METAL_RESULTS)/metal_3_route.inputs: $(METAL_RESULTS)/metal_2_connect.odb flow/procs.tcl flow/stages.tcl \
    flow/metal_route.tcl flow/metal_import.tcl scripts/metal_splice.py scripts/splice_def.py FORCE
	$(hash_inputs)

$(METAL_RESULTS)/metal_3_route.odb: $(METAL_RESULTS)/metal_3_route.inputs
	@mkdir -p $(METAL_RESULTS)/logs
	rm -f $(METAL_RESULTS)/metal_3_route.odb $(METAL_AVOID_PINS)
	touch $(METAL_AVOID_PINS)
	for layer in $(METAL_TOP_LAYERS); do \
	    for try in 1 2 3 4 5 6; do \
	        log=$(METAL_RESULTS)/logs/metal_3_scratch_$${layer}_$$try.log; \
	        rm -f $(METAL_RESULTS)/metal_3_scratch.def $(METAL_RESULTS)/reports/metal_3_drc.rpt; \
	        if $(METAL_ENV) METAL_TOP_LAYER=$$layer $(PNR) flow/metal_route.tcl > $$log 2>&1; then \
	            python3 scripts/metal_splice.py --connected $(METAL_RESULTS)/metal_2_connect.def \
	                --routed $(METAL_RESULTS)/metal_3_scratch.def --nets $(METAL_RESULTS)/metal_nets.csv \
	                --out $(METAL_RESULTS)/metal_3_route.def || exit 1; \
	            $(METAL_ENV) $(PNR) flow/metal_import.tcl > $(METAL_RESULTS)/logs/metal_3_import_$${layer}_$$try.log 2>&1 \
	                && echo "Routed clean with $$layer on top, try $$try" && break 2; \
	            rm -f $(METAL_RESULTS)/metal_3_route.odb; \
	            test -f $(METAL_RESULTS)/reports/metal_3_drc.rpt || exit 1; \
	            python3 scripts/metal_anchor.py --log $$log --nets $(METAL_RESULTS)/metal_nets.csv \
	                --avoid $(METAL_AVOID_PINS) --markers $(METAL_RESULTS)/reports/metal_3_drc.rpt || break; \
	        else \
	            python3 scripts/metal_anchor.py --log $$log --nets $(METAL_RESULTS)/metal_nets.csv \
	                --avoid $(METAL_AVOID_PINS) || break; \
	        fi; \
	    done; \
	done; \
	test -f $(METAL_RESULTS)/metal_3_route.odb
	cp $(METAL_RESULTS)/reports/metal_3_drc.rpt $(METAL_RESULTS)/reports/metal_3_drc_final.rpt

# Final step of release 1.0 on the spliced database
eco3-final: $(METAL_RESULTS)/6_final.odb
eco3: $(METAL_RESULTS)/6_final.gds

$(METAL_RESULTS)/6_final.inputs: $(METAL_RESULTS)/metal_3_route.odb $(STAGE_INPUTS) flow/final.tcl FORCE
	$(hash_inputs)

$(METAL_RESULTS)/6_final.odb: $(METAL_RESULTS)/6_final.inputs
	cp $(METAL_RESULTS)/metal_3_route.odb $(METAL_RESULTS)/5_leakage.odb
	$(call metal_stage,flow/final.tcl,6_final)

$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(METAL_RESULTS)/6_final.def --tech $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(METAL_RESULTS)/logs/6_gds.log

# Hold of the change
# Before the route, the 14 nets that gain a pin and the flops on the two leaves are timed on the
# 1.2 database at SS and FF, with its extraction and with a placement estimate with and without
# the change connected (specification, section Hold on the changed nets and leaves). After it,
# the same paths are timed on the 1.3 database, and every endpoint is compared with 1.2.
METAL_TIMING_DIR = $(METAL_DIR)/timing
METAL_TIMING = METAL_NETS=$(METAL_RESULTS)/metal_nets.csv METAL_CONNECT_TCL=$(METAL_RESULTS)/metal_connect_nets.tcl \
    CHECK_THREADS=2 $(PNR) scripts/metal_timing.tcl
# Largest slack change that the rounding of the two parasitics files and reports can cause
METAL_HOLD_TOLERANCE_PS = 0.018

.PHONY: eco3-hold-estimate eco3-hold-check

eco3-hold-estimate: $(METAL_PLAN)
	@mkdir -p $(METAL_TIMING_DIR)
	rm -f $(METAL_TIMING_DIR)/routed.*.log
	for corner in slow fast; do \
	    TIMING_DB=$(METAL_START_DB) TIMING_CORNER=$$corner TIMING_PARASITICS=spef METAL_APPLY=0 $(METAL_TIMING) \
	        > $(METAL_TIMING_DIR)/start.$$corner.log 2>&1 || exit 1; \
	done
	for corner in slow fast; do \
	    for apply in 0 1; do \
	        kind=$$([ $$apply = 0 ] && echo estimate_before || echo estimate_after); \
	        TIMING_DB=$(METAL_START_DB) TIMING_CORNER=$$corner TIMING_PARASITICS=estimate METAL_APPLY=$$apply \
	            METAL_PATHS=$(METAL_TIMING_DIR)/start.$$corner.log $(METAL_TIMING) \
	            > $(METAL_TIMING_DIR)/$$kind.$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	python3 scripts/metal_timing_table.py --logs $(METAL_TIMING_DIR) --out $(METAL_TIMING_DIR)/estimate.csv

eco3-hold-check: $(METAL_RESULTS)/6_final.odb
	@test -f $(METAL_TIMING_DIR)/start.fast.log || { echo "HOLD FAIL: run make eco3-hold-estimate first"; exit 1; }
	@mkdir -p $(METAL_DIR)/hold
	for corner in slow fast; do \
	    TIMING_DB=$(METAL_RESULTS)/6_final.odb TIMING_CORNER=$$corner TIMING_PARASITICS=spef METAL_APPLY=0 \
	        METAL_PATHS=$(METAL_TIMING_DIR)/start.$$corner.log $(METAL_TIMING) > $(METAL_TIMING_DIR)/routed.$$corner.log 2>&1 & \
	done; \
	wait
	python3 scripts/metal_timing_table.py --logs $(METAL_TIMING_DIR) --out $(METAL_TIMING_DIR)/routed.csv
	python3 scripts/spef_changed_nets.py --before $(SPARE_RESULTS)/6_final.spef --after $(METAL_RESULTS)/6_final.spef \
	    --out $(METAL_DIR)/hold/spef_nets.txt
	for corner in slow fast; do \
	    TIMING_DB=$(METAL_START_DB) TIMING_CORNER=$$corner CHECK_THREADS=2 $(PNR) scripts/hold_endpoints.tcl \
	        > $(METAL_DIR)/hold/1.2.$$corner.log 2>&1 & \
	    TIMING_DB=$(METAL_RESULTS)/6_final.odb TIMING_CORNER=$$corner CHECK_THREADS=2 \
	        METAL_NETS=$(METAL_RESULTS)/metal_nets.csv METAL_EXTRA_NETS=$(METAL_DIR)/hold/spef_nets.txt \
	        $(PNR) scripts/hold_endpoints.tcl > $(METAL_DIR)/hold/1.3.$$corner.log 2>&1 & \
	done; \
	wait
	status=0; \
	for corner in slow fast; do \
	    python3 scripts/hold_compare.py --before $(METAL_DIR)/hold/1.2.$$corner.log --after $(METAL_DIR)/hold/1.3.$$corner.log \
	        --tolerance-ps $(METAL_HOLD_TOLERANCE_PS) --label $$corner > $(METAL_DIR)/hold/compare.$$corner.log || status=1; \
	    grep -v '^REACHED' $(METAL_DIR)/hold/compare.$$corner.log; \
	done; \
	exit $$status

# Setup and hold of release 1.3 against 1.2, both modes at SS, TT and FF, on the router's
# extraction of each database (the sign-off's own figures are for SS and FF)
.PHONY: eco3-timing-table

eco3-timing-table: $(METAL_RESULTS)/6_final.odb
	@mkdir -p $(METAL_DIR)/timing_table
	@echo "release,corner,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps" > $(METAL_DIR)/timing_table/table.csv
	@for release in 1.2:$(SPARE_RESULTS) 1.3:$(METAL_RESULTS); do \
	    for corner in slow typical fast; do \
	        log=$(METAL_DIR)/timing_table/$${release%%:*}.$$corner.log; \
	        TIMING_DB=$${release#*:}/6_final.odb TIMING_CORNER=$$corner $(PNR) scripts/timing_corners.tcl > $$log 2>&1; \
	        grep -q '^TIMING .* shift ' $$log || { echo "TIMING FAIL: the session stopped, see $$log"; exit 1; }; \
	        awk -v release=$${release%%:*} '/^TIMING /{print release "," $$2 "," $$3 "," $$5 "," $$6 "," $$8 "," $$9}' $$log \
	            >> $(METAL_DIR)/timing_table/table.csv; \
	    done; \
	done
	@column -s, -t $(METAL_DIR)/timing_table/table.csv

# Sign-off of release 1.3
# The sign-off of ldl_preprocessor_eco3, then the own checks of release 1.2 on the 1.3 database,
# with the two used spare flops as chain flops behind their gates, the spare check with the used
# spares, the hold of the change, and the compare of the 1.2 and 1.3 GDS layer by layer.
METAL_SIGNOFF_DIR = build/signoff/ldl_preprocessor_eco3
METAL_CHECK_VARS = RESULTS_DIR=$(METAL_RESULTS) SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) \
    CHECKS_DIR=$(METAL_DIR)/checks POWER_DIR=$(METAL_DIR)/power POWER_CONFIG=signoff/ldl_preprocessor_eco3.toml \
    CHECK_NETLIST=$(METAL_RESULTS)/6_final.v CLOCK_TREE_DBS=$(METAL_RESULTS)/6_final.odb \
    XCHECK_SIMULATOR='$(SIM) -f $(ECO3_TREE)/tb/xcheck_tree.f --top ldl_xcheck_tb --timescale 1ns/1ps' \
    SCAN_FLUSH_FLAGS='--spare-prefix $(SPARE_PREFIX) --used $(METAL_TABLE)' \
    CLOCK_GATING_FLAGS='--spare-prefix $(SPARE_PREFIX) --used $(METAL_TABLE)'

.PHONY: eco3-signoff eco3-checks eco3-check-spares eco3-check-floorplan spare-reach-report

eco3-signoff: $(METAL_RESULTS)/6_final.gds $(ECO3_TREE)/applied $(ECO3_SYNTH_NETLIST)
	status=0; \
	$(SIGNOFF) run signoff/ldl_preprocessor_eco3.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco3-checks || status=1; \
	exit $$status

# The endpoint hold compare runs in a make of its own: with RESULTS_DIR set to the 1.3 layout,
# its prerequisite 6_final.odb would match the 1.0 final stage's rule and rebuild 1.0 there.
eco3-checks: eco3-check-floorplan eco3-check-spares eco3-check-masks eco3-hold-estimate
	status=0; \
	$(MAKE) --no-print-directory -k $(METAL_CHECK_VARS) $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco3-hold-check || status=1; \
	exit $$status

eco3-check-spares:
	python3 scripts/check_spares.py --def $(METAL_RESULTS)/6_final.def --table $(SPARE_TABLE) --used $(METAL_TABLE) \
	    --prefix $(SPARE_PREFIX) --reach-um $(SPARE_REACH_UM) \
	    --group '$(call spare_counts,$(SPARE_GROUP) $(SPARE_TIES:%=%:tie:1))' \
	    --dense-group-extra '$(call spare_counts,$(SPARE_DENSE_EXTRA))' --groups $(SPARE_GROUPS) \
	    --region-min '$(SPARE_REGION_MIN)' $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# The floorplan is that of 1.0, with the spares of 1.2; the two used spare flops are chain flops
eco3-check-floorplan: $(METAL_RESULTS)/6_final.odb $(METAL_TABLE)
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(METAL_RESULTS)/6_final.def --metrics $(SPARE_RESULTS)/spare_3_scratch.json \
	    --spare-prefix $(SPARE_PREFIX) --used $(METAL_TABLE) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# Farthest AHB register flop from a free spare flop and a free spare clock gate, on 1.2 and 1.3
spare-reach-report:
	for release in 1.2:$(SPARE_RESULTS)/6_final.def:$(SPARE_TABLE) 1.3:$(METAL_RESULTS)/6_final.def:$(METAL_TABLE); do \
	    set -- $$(echo $$release | tr : ' '); \
	    echo "release $$1"; \
	    python3 scripts/check_spares.py --def $$2 --table $(SPARE_TABLE) $$([ $$1 = 1.3 ] && echo --used $$3) \
	        --prefix $(SPARE_PREFIX) --reach-um $(SPARE_REACH_UM) \
	        --group '$(call spare_counts,$(SPARE_GROUP) $(SPARE_TIES:%=%:tie:1))' \
	        --dense-group-extra '$(call spare_counts,$(SPARE_DENSE_EXTRA))' --groups $(SPARE_GROUPS) \
	        --region-min '$(SPARE_REGION_MIN)' $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)) \
	        --reach-from 'u_ahb_regs.*' --reach-masters SDFHx1_ASAP7_75t_R,ICGx1_ASAP7_75t_R | grep -i reach || exit 1; \
	done

# Landing check of release 1.3: the sign-off's lock, design, bench and mutants checks on the
# patched copy
.PHONY: eco3-signoff-bench

eco3-signoff-bench: $(ECO3_TREE)/applied
	signoff run signoff/ldl_preprocessor_eco3.toml --only lock,design,bench,mutants -j 8 --out $(METAL_DIR)/ci_signoff

# STATUS[3] at the last Gram bank's hand-over, an erratum of releases 1.0 to 1.3
# The release 2.0 bench check runs on a copy of the 1.3 tree at the 1.3 clock. The target
# passes while the check fails there as listed in signoff/pending, and fails if it passes.
ECO3_ERRATUM_DIR = $(ECO3_DIR)/status_erratum
ECO3_PERIOD_NS = $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
.PHONY: eco3-status-erratum

eco3-status-erratum: $(ECO3_TREE)/applied grade1080/bench_status_busy.patch
	rm -rf $(ECO3_ERRATUM_DIR)
	mkdir -p $(ECO3_ERRATUM_DIR)
	cp -r $(addprefix $(ECO3_TREE)/,rtl tb tests design.json) $(ECO3_ERRATUM_DIR)/
	patch -d $(ECO3_ERRATUM_DIR) -p1 -s --no-backup-if-mismatch < grade1080/bench_status_busy.patch
	-(cd $(ECO3_ERRATUM_DIR) && $(SIM) -f tb/bench.f --top ldl_preprocessor_tb --seed 1 \
	    +test=rule_breaks +cases=tests/cases +period_ns=$(ECO3_PERIOD_NS)) > $(ECO3_ERRATUM_DIR)/rule_breaks.log 2>&1
	python3 scripts/listed_miss.py $(ECO3_ERRATUM_DIR)/rule_breaks.log --key eco3-status-busy-handover \
	    --pending signoff/pending --expect '^ERROR STATUS 0x[0-9a-f]{7}[0-7] in read [0-9]+ after the last beat of a packet'

# Sixteen mutant draws restricted to the logic of release 1.3 on its bench: the AHB registers
# and the configuration queue that exports the queue level to them (every other child of the
# top kept free of mutants; the top's own wiring stays in each draw), summed by draw
# Two makes can share the seeds, each with its own MUTANT_DRAW_FIRST to MUTANT_DRAW_LAST and
# MUTANT_DRAW_OUT.
MUTANT_DRAW_JOBS ?= 4
MUTANT_DRAW_FIRST ?= 1
MUTANT_DRAW_LAST ?= 16
MUTANT_DRAW_OUT ?= $(ECO3_DIR)/mutant_draws

.PHONY: mutants-queue-empty

mutants-queue-empty: $(ECO3_TREE)/applied
	python3 scripts/mutant_draws.py --config signoff/ldl_preprocessor_eco3.toml --design $(ECO3_TREE)/design.json \
	    --module ldl_ahb_regs --module ldl_config_queue --seeds $(MUTANT_DRAW_LAST) --first-seed $(MUTANT_DRAW_FIRST) \
	    --jobs $(MUTANT_DRAW_JOBS) --out $(MUTANT_DRAW_OUT)

# Picture of release 1.3: the corner of the AHB registers with the used spares and the changed nets
METAL_PICTURE = doc/images/eco3.png

$(METAL_PICTURE): $(METAL_RESULTS)/6_final.odb $(METAL_PLAN) flow/metal_picture.tcl
	@mkdir -p $(@D) $(METAL_RESULTS)/logs
	PICTURE_DEF=$(METAL_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=720 PICTURE_AREA=0,82,40,123 \
	    METAL_NETS=$(METAL_RESULTS)/metal_nets.csv METAL_PLAN=$(METAL_PLAN) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/metal_picture.tcl 2>&1 \
	    | tee $(METAL_RESULTS)/logs/metal_picture.log

eco3-picture: $(METAL_PICTURE)

# Masks of release 1.3 against 1.2
# The base layers and the layers from V4 up must not differ; the list of the layers that do is
# the mask list of the hand-off.
METAL_UNCHANGED_LAYERS = well *,P_SUB *,fin *,Gate *,GCut *,Active *,Nselect *,Pselect *,SDT *,LISD *,LIG *,V0 *,\
LVT *,SLVT *,BOUNDARY *,M1 *,V4 *,M5 *,V5 *,M6 *,V6 *,M7 *
METAL_MASKS = $(METAL_DIR)/checks/gds_layers/masks.csv

.PHONY: eco3-check-masks

eco3-check-masks: $(METAL_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-gds-layers GDS_BEFORE=$(SPARE_RESULTS)/6_final.gds \
	    GDS_AFTER=$(METAL_RESULTS)/6_final.gds GDS_UNCHANGED='$(METAL_UNCHANGED_LAYERS)' GDS_MASKS=$(METAL_MASKS)

# Wire of each changed net, by layer, in 1.2 and 1.3, for the run record
.PHONY: eco3-wire-report

eco3-wire-report: $(METAL_RESULTS)/6_final.odb
	python3 scripts/metal_wire_report.py --before $(SPARE_RESULTS)/6_final.def --after $(METAL_RESULTS)/6_final.def \
	    --nets $(METAL_RESULTS)/metal_nets.csv --out $(METAL_DIR)/wire.csv

# Scan chains of release 1.3, in order, with the two used spare flops on the fabric_clk chain
METAL_CHAINS = $(METAL_RESULTS)/views/scan_chains.csv

$(METAL_CHAINS): $(METAL_RESULTS)/6_final.odb $(METAL_TABLE) scripts/pin_table.py
	@mkdir -p $(@D)
	python3 scripts/pin_table.py --def $(METAL_RESULTS)/6_final.def --netlist $(METAL_RESULTS)/6_final.v \
	    --layout 'release 1.3' --spare-prefix $(SPARE_PREFIX) --used $(METAL_TABLE) --chain-order $@ > $(@D)/tables.rst
