BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
REPORT_DIR ?= $(BUILD)/reports

.PHONY: cell-causes worst-paths

# added cells by cause
# The placed cells must match the sign-off figures of the same layout, and the bad case, a
# layout other than the signed-off one, must fail against them.
CELL_CAUSES_DB ?= $(FLOW_DIR)/final.odb
CELL_CAUSES_SYNTH_DB ?= $(FLOW_DIR)/floorplan.odb
CELL_CAUSES_SIGNOFF ?= $(BUILD)/signoff/base-record/report.json
SIGNOFF_FIGURES = python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]; \
  print(f["placed_cells"], f["cell_area_um2"])'

cell-causes:
	mkdir -p $(REPORT_DIR)
	expect=$$($(SIGNOFF_FIGURES) $(CELL_CAUSES_SIGNOFF)) || exit 1; \
	CELL_CAUSES_SYNTH_DB=$(CELL_CAUSES_SYNTH_DB) CELL_CAUSES_DB=$(CELL_CAUSES_DB) \
	  CELL_CAUSES_OUT=$(REPORT_DIR)/cell_causes.rst CELL_CAUSES_EXPECT="$$expect" \
	  $(LAYOUT) flow/cell_causes.tcl > $(REPORT_DIR)/cell_causes.log 2>&1 \
	  || { grep -v "^\[INFO" $(REPORT_DIR)/cell_causes.log | tail -20; exit 1; }
	@cat $(REPORT_DIR)/cell_causes.rst
	@grep "^cell causes:" $(REPORT_DIR)/cell_causes.log
	expect=$$($(SIGNOFF_FIGURES) $(CELL_CAUSES_SIGNOFF)) || exit 1; \
	! CELL_CAUSES_SYNTH_DB=$(CELL_CAUSES_SYNTH_DB) CELL_CAUSES_DB=tests/cases/cell_causes_bad.def \
	  CELL_CAUSES_OUT=$(REPORT_DIR)/cell_causes_bad.rst CELL_CAUSES_EXPECT="$$expect" \
	  $(LAYOUT) flow/cell_causes.tcl > $(REPORT_DIR)/cell_causes_bad.log 2>&1
	grep "^cell causes: FAIL" $(REPORT_DIR)/cell_causes_bad.log

# worst paths by group
# The sign-off reports list the few worst paths of each clock group, so each group's worst
# path is timed again on the layout, wires and budgets that sign-off timed, by sign-off's
# own timer: the router's timer put an SRAM address path of r06 14 ps below sign-off. The
# bad case is a report with a line the reader does not know, and it must fail.
WORST_PATHS_SIGNOFF ?= $(BUILD)/signoff/base-record
WORST_PATHS_BUDGETS ?= base
WORST_PATHS_RUN ?= r10
WORST_PATHS_TIMER ?= openroad -exit -no_init -no_splash -threads $(THREADS)
WORST_PATHS_DIR = $(REPORT_DIR)/worst_paths

worst-paths:
	mkdir -p $(WORST_PATHS_DIR)
	for run in "setup func SS" "setup shift SS" "hold func FF" "hold shift FF"; do \
	  set -- $$run; \
	  PORT_BUDGETS=$(WORST_PATHS_BUDGETS) WORST_PATHS_SIDE=$$1 WORST_PATHS_MODE=$$2 WORST_PATHS_CORNER=$$3 \
	    WORST_PATHS_LAYOUT=$(WORST_PATHS_SIGNOFF)/layout/final.def \
	    WORST_PATHS_SPEF=$(WORST_PATHS_SIGNOFF)/parasitics/$$3.spef \
	    WORST_PATHS_OUT=$(WORST_PATHS_DIR)/$$1_$$2_$$3.rpt \
	    $(WORST_PATHS_TIMER) flow/worst_paths.tcl > $(WORST_PATHS_DIR)/$$1_$$2_$$3.log 2>&1 \
	    || { grep -v "^\[INFO\|STA-1212" $(WORST_PATHS_DIR)/$$1_$$2_$$3.log | tail -20; exit 1; }; \
	done
	python3 scripts/worst_paths.py --signoff $(WORST_PATHS_SIGNOFF) --layout-reports $(WORST_PATHS_DIR) \
	  --run $(WORST_PATHS_RUN) --out $(REPORT_DIR)/worst_paths.rst
	! python3 scripts/worst_paths.py --signoff tests/cases/worst_paths_bad --layout-reports $(WORST_PATHS_DIR) \
	  --out $(WORST_PATHS_DIR)/bad.rst > $(WORST_PATHS_DIR)/bad.log 2>&1
	grep "unparsed line" $(WORST_PATHS_DIR)/bad.log
