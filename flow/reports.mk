BUILD ?= build
FLOW_DIR ?= $(BUILD)/flow
REPORT_DIR ?= $(BUILD)/reports

.PHONY: cell-causes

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
