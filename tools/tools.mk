# Tool commands, and the synthesis and equivalence steps

SYNTH ?= gatesyn
PNR ?= laypnr -exit
SIM ?= poppy sim
VERILATE ?= poppy verilate
EQUIV ?= python3 tools/eqcheck/check.py

# Sources
# design.json lists the RTL once it has files, and until then every file in rtl/ is read.
RTL_FILES ?= $(or $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null),$(wildcard rtl/*.sv))

# Synthesis
LANES ?= 4
SYNTH_VT ?= RVT,LVT,SLVT
SYNTH_EFFORT ?= high
SYNTH_THREADS ?= 8
SYNTH_DIR ?= build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/ldl_preprocessor.v

$(SYNTH_NETLIST): $(RTL_FILES) $(wildcard design.json) constraints/func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl out=$(SYNTH_DIR) lanes=$(LANES) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) \
	    threads=$(SYNTH_THREADS) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(SYNTH_DIR)/synth.log >> $(SYNTH_DIR)/counts.txt
	cat $(SYNTH_DIR)/counts.txt

synth: $(SYNTH_NETLIST)

# A synthesis run into folder $(1) of the RTL files $(2), with the settings above and any
# further settings $(3), such as sdc=FILE
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	$(SYNTH) tools/synth.tcl out=$(1) lanes=$(LANES) vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) \
	    threads=$(SYNTH_THREADS) $(3) $(2) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(1)/synth.log >> $(1)/counts.txt
	cat $(1)/counts.txt
endef

# One netlist for each lane count, for the size rule
SWEEP_LANES ?= 3 4 5 6

synth-lanes: $(foreach lanes,$(SWEEP_LANES),$(SYNTH_DIR)/lanes$(lanes)/ldl_preprocessor.v)

$(SYNTH_DIR)/lanes%/ldl_preprocessor.v: $(RTL_FILES) $(wildcard design.json) constraints/func.sdc tools/synth.tcl
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl out=$(@D) lanes=$* vt=$(SYNTH_VT) effort=$(SYNTH_EFFORT) \
	    threads=$(SYNTH_THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-6]' $(@D)/synth.log >> $(@D)/counts.txt

# Equivalence
# Proves NETLIST (the synthesized one by default, or a placed one with its chains stitched)
# against the RTL, with the stages of the synthesis run as hints.
NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR ?= $(SYNTH_DIR)/eqcheck/$(basename $(notdir $(NETLIST)))
EQUIV_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 3600

eqcheck equivalence: $(NETLIST)
	$(EQUIV) --netlist $(NETLIST) --work $(EQUIV_DIR) --hints $(EQUIV_HINTS) --lanes $(LANES) \
	    --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(RTL_FILES)

.PHONY: synth synth-lanes eqcheck equivalence
