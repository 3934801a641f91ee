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
