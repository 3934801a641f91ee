# Release 1.1: the Gram saturation event, as a functional ECO on the release 1.0 database

# Sources
# The patches in eco/ apply to a copy, so that the committed files still rebuild the release
# 1.0 database, which is the ECO's start.
ECO_DIR ?= build/eco1
ECO_TREE = $(ECO_DIR)/tree
ECO_PATCHES = eco/rtl.patch $(wildcard eco/model.patch eco/bench.patch eco/vectors.patch)
ECO_SOURCES = $(shell find rtl tb model tests -type f -not -name '*.pyc') design.json
ECO_RTL_FILES = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/ldl_preprocessor.v

.PHONY: eco1-tree eco1-synth

eco1-tree: $(ECO_TREE)/applied
eco1-synth: $(ECO_SYNTH_NETLIST)

# Patched copy
# The copy is made again whenever a source or a patch changes. Later steps depend on the hash of
# what they read from it, so a new copy with the same content redoes nothing.
$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_SOURCES) eco.mk
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(ECO_TREE) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	sed -e 's#^\(-[yv] \)\?\(rtl\|tb\)/#\1$(ECO_TREE)/\2/#' -e 's#^\(-y \)\(rtl\|tb/models\)$$#\1$(ECO_TREE)/\2#' \
	    tb/xcheck.f > $(ECO_TREE)/tb/xcheck_tree.f
	touch $@

$(ECO_RTL_FILES): $(ECO_TREE)/applied ;

# Synthesis of the patched RTL, with the settings of release 1.0
$(ECO_DIR)/synth.inputs: $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(hash_inputs)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.inputs
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

# Functional patch
# The endpoints whose logic the patch changes, and their cones in the patched netlist, found by
# comparing the two syntheses; the cones reuse nets of the start database where they can.
ECO_RESULTS = $(ECO_DIR)/flow
ECO_PATCH = $(ECO_DIR)/patch/patch.tcl
ECO_START_DB = $(RESULTS_DIR)/6_final.odb
ECO_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib.gz)) \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

$(ECO_DIR)/patch.inputs: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(RESULTS_DIR)/6_final.v scripts/eco_patch.py \
    scripts/netlist.py FORCE
	$(hash_inputs)

$(ECO_PATCH): $(ECO_DIR)/patch.inputs
	mkdir -p $(@D)
	python3 scripts/eco_patch.py --before $(SYNTH_NETLIST) --after $(ECO_SYNTH_NETLIST) \
	    --database $(RESULTS_DIR)/6_final.v --liberty $(ECO_LIBERTY) --out $@ | tee $(@D)/patch.log

# ECO stages on the 1.0 database
# Import, legalization and the incremental route are the ECO's own steps. The repair and the
# final step are those of release 1.0, run in the ECO's folder; the ECO has no leakage step, so
# its repaired database goes to the final step as it is. The repair times on the router's own
# extraction alone, so that a run after a sign-off gives the same database as a clean one.
ECO_ENV = RESULTS_DIR=$(ECO_RESULTS) SIGNOFF_DIR=$(ECO_DIR)/no_signoff_parasitics \
    ECO_START_DB=$(ECO_START_DB) ECO_PATCH=$(ECO_PATCH)
ECO_STAGE_INPUTS = $(STAGE_INPUTS) flow/eco_procs.tcl

define eco_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(ECO_RESULTS)/logs
	$(ECO_ENV) $(PNR) $(1) 2>&1 | tee $(ECO_RESULTS)/logs/$(notdir $(basename $@)).log
endef

.PHONY: eco1 eco1-patch eco1-import eco1-place eco1-route eco1-repair eco1-final

eco1-patch: $(ECO_PATCH)
eco1-import: $(ECO_RESULTS)/eco_1_import.odb
eco1-place: $(ECO_RESULTS)/eco_2_place.odb
eco1-route: $(ECO_RESULTS)/5_route.odb
eco1-repair: $(ECO_RESULTS)/5_eco.odb
eco1-final: $(ECO_RESULTS)/6_final.odb
eco1: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/eco_1_import.inputs: $(ECO_PATCH) $(ECO_START_DB) $(ECO_STAGE_INPUTS) flow/eco_import.tcl FORCE
	$(hash_inputs)

$(ECO_RESULTS)/eco_2_place.inputs: $(ECO_RESULTS)/eco_1_import.odb $(ECO_STAGE_INPUTS) flow/eco_place.tcl FORCE
	$(hash_inputs)

$(ECO_RESULTS)/5_route.inputs: $(ECO_RESULTS)/eco_2_place.odb $(ECO_STAGE_INPUTS) flow/eco_route.tcl FORCE
	$(hash_inputs)

$(ECO_RESULTS)/5_eco.inputs: $(ECO_RESULTS)/5_route.odb $(ECO_STAGE_INPUTS) flow/eco.tcl FORCE
	$(hash_inputs)

$(ECO_RESULTS)/6_final.inputs: $(ECO_RESULTS)/5_eco.odb $(ECO_STAGE_INPUTS) flow/final.tcl FORCE
	$(hash_inputs)

$(ECO_RESULTS)/eco_1_import.odb: $(ECO_RESULTS)/eco_1_import.inputs
	$(call eco_stage,flow/eco_import.tcl)

$(ECO_RESULTS)/eco_2_place.odb: $(ECO_RESULTS)/eco_2_place.inputs
	$(call eco_stage,flow/eco_place.tcl)

$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.inputs
	$(call eco_stage,flow/eco_route.tcl)

$(ECO_RESULTS)/5_eco.odb: $(ECO_RESULTS)/5_eco.inputs
	$(call eco_stage,flow/eco.tcl)

$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_final.inputs
	cp $(ECO_RESULTS)/5_eco.odb $(ECO_RESULTS)/5_leakage.odb
	$(call eco_stage,flow/final.tcl)

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(ECO_RESULTS)/6_final.def --tech $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(ECO_RESULTS)/logs/6_gds.log

# Picture of the ECO, its cells and nets marked
ECO_PICTURE = doc/images/eco1.png

$(ECO_PICTURE): $(ECO_RESULTS)/6_final.odb flow/eco_picture.tcl
	@mkdir -p $(@D) $(ECO_RESULTS)/logs
	PICTURE_DEF=$(ECO_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=720 ECO_ADDED=$(ECO_RESULTS)/eco_added.txt \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/eco_picture.tcl 2>&1 \
	    | tee $(ECO_RESULTS)/logs/eco_picture.log

eco1-picture: $(ECO_PICTURE)

# Sign-off of release 1.1
# The sign-off of ldl_preprocessor_eco1, then the project's own checks on the ECO database and the
# patched sources, each against the same limits as release 1.0.
ECO_SIGNOFF_DIR = build/signoff/ldl_preprocessor_eco1
ECO_POWER_DIR = $(ECO_DIR)/power
ECO_CHECKS = check-ir-share check-netlist check-xstate check-power check-clock-tree
ECO_CHECK_VARS = RESULTS_DIR=$(ECO_RESULTS) SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECKS_DIR=$(ECO_DIR)/checks \
    POWER_DIR=$(ECO_POWER_DIR) POWER_CONFIG=signoff/ldl_preprocessor_eco1.toml \
    CHECK_NETLIST=$(ECO_RESULTS)/6_final.v CLOCK_TREE_DBS=$(ECO_RESULTS)/6_final.odb \
    XCHECK_SIMULATOR='$(SIM) -f $(ECO_TREE)/tb/xcheck_tree.f --top ldl_xcheck_tb --timescale 1ns/1ps'

.PHONY: eco1-signoff eco1-checks eco1-check-floorplan

eco1-signoff: $(ECO_RESULTS)/6_final.gds $(ECO_TREE)/applied
	status=0; \
	$(SIGNOFF) run signoff/ldl_preprocessor_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco1-checks || status=1; \
	exit $$status

eco1-checks: eco1-check-floorplan
	$(MAKE) --no-print-directory -k $(ECO_CHECK_VARS) $(ECO_CHECKS)

# The floorplan is that of 1.0, and the ECO's final layout is held to it
eco1-check-floorplan: $(ECO_RESULTS)/6_final.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(ECO_RESULTS)/6_final.def --metrics $(ECO_RESULTS)/eco_2_place.json \
	    $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# Worst paths through the ECO's cells, for the run record
eco1-report: $(ECO_RESULTS)/6_final.odb
	$(ECO_ENV) $(PNR) flow/eco_report.tcl > $(ECO_RESULTS)/logs/eco_report.log 2>&1 \
	    || { tail -20 $(ECO_RESULTS)/logs/eco_report.log; exit 1; }
	grep '^ECO PATH' $(ECO_RESULTS)/logs/eco_report.log

# Landing checks of release 1.1 on the patched copy: its model tests, its vectors against the
# patched generator, and the sign-off's lock, design, bench and mutants checks
.PHONY: eco1-model-tests eco1-check-generated eco1-signoff-bench eco1-unit-tests

eco1-model-tests: $(ECO_TREE)/applied
	python3 -m pytest -q $(ECO_TREE)/tests/model

eco1-check-generated: $(ECO_TREE)/applied
	mkdir -p $(ECO_DIR)/generated/cases
	python3 $(ECO_TREE)/model/gen_cases.py --out $(ECO_DIR)/generated/cases
	for file in $(ECO_DIR)/generated/cases/*; do cmp $$file $(ECO_TREE)/tests/cases/$$(basename $$file) || exit 1; done

eco1-signoff-bench: $(ECO_TREE)/applied
	signoff run signoff/ldl_preprocessor_eco1.toml --only lock,design,bench,mutants -j 8 --out $(ECO_DIR)/ci_signoff

# Unit and engine testbenches of the patched copy
# The unit benches run from the copy's root, so that their file lists take the patched RTL, and
# pass only on their own BENCH PASS line because a failed check does not set the exit code. The
# copy holds no scripts/, so the engine tests find the schedule generator through PYTHONPATH.
ECO_UNIT_DIR = $(ECO_DIR)/units
ECO_UNIT_LISTS = $(wildcard tests/units/*.f) tests/control/control_tb.f

eco1-unit-tests: $(ECO_TREE)/applied
	@mkdir -p $(ECO_UNIT_DIR)
	@passed=0; failed=0; \
	for list in $(ECO_UNIT_LISTS); do \
	    top=$$(basename $$list .f); \
	    log=$(ECO_UNIT_DIR)/$$top.log; \
	    if (cd $(ECO_TREE) && $(SIM) -f $$list --top $$top --seed 1) > $$log 2>&1 \
	        && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS  $$top"; passed=$$((passed + 1)); \
	    else \
	        echo "FAIL  $$top (log $$log)"; grep -m 5 -e ERROR -e 'BENCH FAIL' $$log; failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "unit benches: $$passed passed, $$failed failed"; \
	PYTHONPATH=$(abspath scripts) python3 -m pytest -q $(ECO_TREE)/tests/engine || failed=$$((failed + 1)); \
	PYTHONPATH=$(abspath scripts) python3 $(ECO_TREE)/tests/engine/run_engine_tb.py \
	    --build $(abspath $(ECO_DIR)/engine) || failed=$$((failed + 1)); \
	test $$failed -eq 0

# Release 1.2: spare cells in the base layers, as a stage on the release 1.1 database
# Groups of spare gates with their own ties go into the fill of the routed 1.1 layout. Nothing
# of 1.1 moves: fill is taken out only where a spare goes, and the tie nets are routed in a
# session of their own and spliced into the database.
SPARE_DIR = build/eco2
SPARE_RESULTS = $(SPARE_DIR)/flow
SPARE_START_DB = $(ECO_RESULTS)/6_final.odb

# Group recipe, grid and keep-outs
export SPARE_GROUP = INVx1_ASAP7_75t_R:inv:2 BUFx2_ASAP7_75t_R:buf:2 NAND2x1_ASAP7_75t_R:nand2:2 \
    NOR2x1_ASAP7_75t_R:nor2:2 AND2x2_ASAP7_75t_R:and2:1 XOR2x2_ASAP7_75t_R:xor2:1 \
    AOI22x1_ASAP7_75t_R:aoi22:1 OAI21x1_ASAP7_75t_R:oai21:1 SDFHx1_ASAP7_75t_R:sdfh:2 \
    HB4xp67_ASAP7_75t_R:hb4:2
export SPARE_DENSE_EXTRA = ICGx1_ASAP7_75t_R:icg:1
export SPARE_TIES = TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R
export SPARE_DENSE_UNITS = ahb_registers:u_ahb_regs status_crossing:u_status_cdc \
    tone_scheduler:u_engine.u_sequencer output_stage:u_output_skid
export SPARE_PITCH = 20
export SPARE_DENSE_PITCH = 10
export SPARE_REACH_UM = 20
export SPARE_PIN_CLEARANCE = 3
export SPARE_RAM_PIN_CLEARANCE = 2
export SPARE_WIRE_CLEARANCE = 0.09
export SPARE_VIA_CLEARANCE = 0.1

SPARE_ENV = RESULTS_DIR=$(SPARE_RESULTS) SPARE_START_DB=$(SPARE_START_DB) \
    SIGNOFF_DIR=$(SPARE_DIR)/no_signoff_parasitics

define spare_stage
	$(if $(PNR),,$(error PNR is not set: tools/tools.mk names the place-and-route command))
	@mkdir -p $(SPARE_RESULTS)/logs
	$(SPARE_ENV) $(PNR) $(1) 2>&1 | tee $(SPARE_RESULTS)/logs/$(notdir $(basename $@)).log
endef

.PHONY: eco2 eco2-plan eco2-place eco2-route eco2-final

eco2-plan: $(SPARE_RESULTS)/spare_plan.csv

$(SPARE_RESULTS)/spare_1_plan.inputs: $(SPARE_START_DB) flow/procs.tcl flow/stages.tcl flow/spare_plan.tcl eco.mk FORCE
	$(hash_inputs)

$(SPARE_RESULTS)/spare_plan.csv: $(SPARE_RESULTS)/spare_1_plan.inputs
	$(call spare_stage,flow/spare_plan.tcl)

eco2-place: $(SPARE_RESULTS)/spare_2_place.odb

$(SPARE_RESULTS)/spare_2_place.inputs: $(SPARE_START_DB) $(SPARE_RESULTS)/spare_plan.csv flow/procs.tcl flow/stages.tcl \
    flow/spare_place.tcl FORCE
	$(hash_inputs)

$(SPARE_RESULTS)/spare_2_place.odb: $(SPARE_RESULTS)/spare_2_place.inputs
	$(call spare_stage,flow/spare_place.tcl)

# Tie nets, routed with every 1.1 net held, then spliced into the placed DEF
eco2-route: $(SPARE_RESULTS)/spare_3_route.odb

$(SPARE_RESULTS)/spare_3_route.inputs: $(SPARE_RESULTS)/spare_2_place.odb flow/procs.tcl flow/stages.tcl \
    flow/spare_route.tcl flow/spare_import.tcl scripts/splice_def.py FORCE
	$(hash_inputs)

$(SPARE_RESULTS)/spare_3_route.odb: $(SPARE_RESULTS)/spare_3_route.inputs
	$(call spare_stage,flow/spare_route.tcl)
	python3 scripts/splice_def.py --placed $(SPARE_RESULTS)/spare_2_place.def \
	    --routed $(SPARE_RESULTS)/spare_3_scratch.def --nets 'spare_*' --out $(SPARE_RESULTS)/spare_3_route.def
	$(SPARE_ENV) $(PNR) flow/spare_import.tcl 2>&1 | tee $(SPARE_RESULTS)/logs/spare_3_import.log

# Final step of release 1.0 on the spliced database: checks, extraction, timing reports
eco2-final: $(SPARE_RESULTS)/6_final.odb
eco2: $(SPARE_RESULTS)/6_final.gds

$(SPARE_RESULTS)/6_final.inputs: $(SPARE_RESULTS)/spare_3_route.odb $(STAGE_INPUTS) flow/final.tcl FORCE
	$(hash_inputs)

$(SPARE_RESULTS)/6_final.odb: $(SPARE_RESULTS)/6_final.inputs
	cp $(SPARE_RESULTS)/spare_3_route.odb $(SPARE_RESULTS)/5_leakage.odb
	$(call spare_stage,flow/final.tcl)

$(SPARE_RESULTS)/6_final.gds: $(SPARE_RESULTS)/6_final.odb flow/gds.py
	$(PYTHON) flow/gds.py --def $(SPARE_RESULTS)/6_final.def --tech $(KLAYOUT_TECH_FILE) \
	    --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --gds $(GDS_FILES) \
	    --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ 2>&1 | tee $(SPARE_RESULTS)/logs/6_gds.log

# Sign-off of release 1.2
# The sign-off of ldl_preprocessor_eco2, then the own checks of release 1.1 on the 1.2
# database, with the spare flops off the chains and counted as ungated, and the spare check.
SPARE_SIGNOFF_DIR = build/signoff/ldl_preprocessor_eco2
SPARE_TABLE = $(SPARE_RESULTS)/spare_plan.csv
SPARE_PREFIX = spare_

# Figures of the plan that the spare check holds the layout to (specification, section Release
# 1.2: spare cells)
SPARE_GROUPS = 67
SPARE_REGION_MIN = ahb_registers=1,status_crossing=1,tone_scheduler=2,output_stage=6
comma = ,
spare_counts = $(subst $(eval) ,$(comma),$(foreach item,$(1),$(word 1,$(subst :, ,$(item)))=$(word 3,$(subst :, ,$(item)))))

SPARE_CHECK_VARS = RESULTS_DIR=$(SPARE_RESULTS) SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) \
    CHECKS_DIR=$(SPARE_DIR)/checks POWER_DIR=$(SPARE_DIR)/power POWER_CONFIG=signoff/ldl_preprocessor_eco2.toml \
    CHECK_NETLIST=$(SPARE_RESULTS)/6_final.v CLOCK_TREE_DBS=$(SPARE_RESULTS)/6_final.odb \
    XCHECK_SIMULATOR='$(SIM) -f $(ECO_TREE)/tb/xcheck_tree.f --top ldl_xcheck_tb --timescale 1ns/1ps' \
    SCAN_FLUSH_FLAGS='--spare-prefix $(SPARE_PREFIX)' CLOCK_GATING_FLAGS='--spare-prefix $(SPARE_PREFIX)'

.PHONY: eco2-signoff eco2-checks eco2-check-spares eco2-check-floorplan

eco2-signoff: $(SPARE_RESULTS)/6_final.gds $(ECO_TREE)/applied
	status=0; \
	$(SIGNOFF) run signoff/ldl_preprocessor_eco2.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco2-checks || status=1; \
	exit $$status

eco2-checks: eco2-check-floorplan eco2-check-spares
	$(MAKE) --no-print-directory -k $(SPARE_CHECK_VARS) $(ECO_CHECKS)

eco2-check-spares:
	python3 scripts/check_spares.py --def $(SPARE_RESULTS)/6_final.def --table $(SPARE_TABLE) \
	    --prefix $(SPARE_PREFIX) --reach-um $(SPARE_REACH_UM) \
	    --group '$(call spare_counts,$(SPARE_GROUP) $(SPARE_TIES:%=%:tie:1))' \
	    --dense-group-extra '$(call spare_counts,$(SPARE_DENSE_EXTRA))' --groups $(SPARE_GROUPS) \
	    --region-min '$(SPARE_REGION_MIN)' $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# The floorplan is that of 1.0, and the utilization states the spare area apart
eco2-check-floorplan: $(SPARE_RESULTS)/6_final.odb
	python3 scripts/check_floorplan.py --floorplan $(RESULTS_DIR)/2_floorplan.def \
	    --placed $(SPARE_RESULTS)/6_final.def --metrics $(SPARE_RESULTS)/spare_3_scratch.json \
	    --spare-prefix $(SPARE_PREFIX) $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS))

# Setup and hold of release 1.2 against 1.1, both modes at SS, TT and FF, on the router's
# extraction of each database (the sign-off's own figures are for SS and FF)
.PHONY: eco2-timing-table

eco2-timing-table: $(SPARE_RESULTS)/6_final.odb
	@mkdir -p $(SPARE_DIR)/timing
	@echo "release,corner,mode,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps" > $(SPARE_DIR)/timing/table.csv
	@for release in 1.1:$(ECO_RESULTS) 1.2:$(SPARE_RESULTS); do \
	    for corner in slow typical fast; do \
	        log=$(SPARE_DIR)/timing/$${release%%:*}.$$corner.log; \
	        TIMING_DB=$${release#*:}/6_final.odb TIMING_CORNER=$$corner $(PNR) scripts/timing_corners.tcl > $$log 2>&1; \
	        grep -q '^TIMING .* shift ' $$log || { echo "TIMING FAIL: the session stopped, see $$log"; exit 1; }; \
	        awk -v release=$${release%%:*} '/^TIMING /{print release "," $$2 "," $$3 "," $$5 "," $$6 "," $$8 "," $$9}' $$log \
	            >> $(SPARE_DIR)/timing/table.csv; \
	    done; \
	done
	@column -s, -t $(SPARE_DIR)/timing/table.csv

# Picture of release 1.2, its spare cells marked
SPARE_PICTURE = doc/images/eco2.png

$(SPARE_PICTURE): $(SPARE_RESULTS)/6_final.odb $(SPARE_TABLE) flow/spare_picture.tcl
	@mkdir -p $(@D) $(SPARE_RESULTS)/logs
	PICTURE_DEF=$(SPARE_RESULTS)/6_final.def PICTURE_FILE=$@ PICTURE_WIDTH=720 SPARE_TABLE=$(SPARE_TABLE) \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit flow/spare_picture.tcl 2>&1 \
	    | tee $(SPARE_RESULTS)/logs/spare_picture.log

eco2-picture: $(SPARE_PICTURE)

# Landing check of release 1.2: the sign-off's lock and design checks on its configuration
.PHONY: eco2-signoff-design

eco2-signoff-design: $(ECO_TREE)/applied
	signoff run signoff/ldl_preprocessor_eco2.toml --only lock,design -j 8 --out $(SPARE_DIR)/ci_signoff
