# Release 1.1: the Gram saturation event, as a functional ECO on the release 1.0 database
# The patches in eco/ apply to a copy of the sources under ECO_TREE, so the committed files stay
# those of release 1.0 and the stages above still rebuild its database, which is the ECO's start.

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
$(ECO_TREE)/applied: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb model tests design.json $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	find $(ECO_TREE) -name '*.orig' -o -name '*.rej' | { ! grep .; }
	touch $@

$(ECO_RTL_FILES): $(ECO_TREE)/applied ;

# Synthesis of the patched RTL, with the settings of release 1.0
$(ECO_DIR)/synth.inputs: $(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl FORCE
	$(hash_inputs)

$(ECO_SYNTH_NETLIST): $(ECO_DIR)/synth.inputs
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))
