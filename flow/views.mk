VIEWS_DIR := $(BUILD)/views
VIEWS_BASE_DB ?= $(FLOW_DIR)/final.odb
VIEWS_BASE_GDS ?= $(FLOW_DIR)/final/$(TOP).gds
VIEWS_ECO_DB ?= $(ECO_DIR)/$(TOP).odb
VIEWS_ECO_GDS ?= $(ECO_DIR)/$(TOP).gds
VIEWS_METAL_DB ?= $(METAL_DIR)/$(TOP).odb
VIEWS_METAL_GDS ?= $(METAL_DIR)/$(TOP).gds
# the metal revision keeps the eco's port budgets, and the derivative takes them too
view_budgets = $(if $(filter eco metal e3,$(1)),eco,base)
NODRIVE_SDC = $(VIEWS_DIR)/constraints_$(SPEED_GRADE)/funchal_tre_func.sdc

# The views are timed in the functional mode as sign-off times it, with the test pins held
# by case analysis, so the layout flow's TEST_PINS=free is cleared.
VIEWS_SESSION = $(LAYOUT_FLOW) FLOW_VARIANT=views TEST_PINS=
VIEWS_FLOW = $(VIEWS_SESSION) WORK_HOME=$(abspath $(VIEWS_DIR))/orfs

# the committed views, which sign-off holds equal to each rebuild
VIEWS_SMALL = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc
VIEWS_FILES = $(TOP).odb $(TOP).def $(TOP).gds $(TOP).v $(TOP).spef $(VIEWS_SMALL)

.PHONY: views views-commit views-manifest
ifeq ($(SPEED_GRADE),1ghz)
VIEWS_REVISIONS = 1ghz
else ifeq ($(LEVEL),funchal_tre_e3)
VIEWS_REVISIONS = e3
else
VIEWS_REVISIONS = base eco metal
endif
views: $(addsuffix /done,$(addprefix $(VIEWS_DIR)/,$(VIEWS_REVISIONS)))

# the functional constraints without set_driving_cell, for the timing models
$(NODRIVE_SDC): constraints/funchal_tre_func.sdc constraints/funchal_tre_interfaces.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/funchal_tre_interfaces.sdc > $(@D)/funchal_tre_interfaces.sdc
	sed 's|constraints/funchal_tre_interfaces.sdc|$(abspath $(@D))/funchal_tre_interfaces.sdc|' $< > $@
	! grep -q set_driving_cell $@ $(@D)/funchal_tre_interfaces.sdc

# one session for each corner's model and for each mode's constraints, at the revision's budgets
views_step = $(VIEWS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(notdir $(@D))_$(1) \
  VIEWS_STEP=$(1) VIEWS_DB=$(abspath $<) VIEWS_OUT=$(abspath $(@D)) VIEWS_SDC=$(abspath $(2)) \
  PORT_BUDGETS=$(call view_budgets,$(notdir $(@D))) > $(@D)/$(1).log 2>&1 || { tail $(@D)/$(1).log; exit 1; }

define write_views
rm -rf $(@D) && mkdir -p $(@D)
$(call views_step,slow,$(NODRIVE_SDC))
$(call views_step,fast,$(NODRIVE_SDC))
$(call views_step,func,constraints/funchal_tre_func.sdc)
$(call views_step,shift,constraints/funchal_tre_shift.sdc)
cp $< $(@D)/$(TOP).odb
cp $(word 2,$^) $(@D)/$(TOP).gds
touch $@
endef

# the base GDS comes with the final database
$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final.odb

$(VIEWS_DIR)/base/done: $(VIEWS_BASE_DB) $(VIEWS_BASE_GDS) $(NODRIVE_SDC) flow/views.tcl
	$(write_views)

$(VIEWS_DIR)/eco/done: $(VIEWS_ECO_DB) $(VIEWS_ECO_GDS) $(NODRIVE_SDC) flow/views.tcl
	$(write_views)

$(VIEWS_DIR)/metal/done: $(VIEWS_METAL_DB) $(VIEWS_METAL_GDS) $(NODRIVE_SDC) flow/views.tcl
	$(write_views)

# the speed grade's views, timed at its period and at the base budgets
ifeq ($(SPEED_GRADE),1ghz)
$(VIEWS_DIR)/1ghz/done: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final/$(TOP).gds $(NODRIVE_SDC) flow/views.tcl
	$(write_views)
endif

# the derivative's views, at the eco budgets
ifeq ($(LEVEL),funchal_tre_e3)
$(VIEWS_DIR)/e3/done: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final/$(TOP).gds $(NODRIVE_SDC) flow/views.tcl
	$(write_views)
endif

# the built small views into views/, to be committed after a closure run
views-commit: views
	for revision in $(VIEWS_REVISIONS); do \
	  mkdir -p views/$$revision && cp $(addprefix $(VIEWS_DIR)/$$revision/,$(VIEWS_SMALL)) views/$$revision/ || exit 1; \
	done

# size and sha256 of every built view, for the release notes
views-manifest: views
	cd $(VIEWS_DIR) && for revision in $(VIEWS_REVISIONS); do \
	  for file in $(addprefix $$revision/,$(VIEWS_FILES)); do \
	    test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	    printf '%s %11d %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	  done; \
	done > manifest.txt
	cat $(VIEWS_DIR)/manifest.txt

# checks of the views, each seen to fail on its bad case, cut from the r06 base views by
# tests/cases/views_bad/generate.py
VIEWS_CHECK_DIR := $(BUILD)/viewscheck
VIEWS_BAD = tests/cases/views_bad
VIEWS_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: views-check views-lef-check views-liberty-check views-timing-check
views-check: views-lef-check views-liberty-check views-timing-check

# abstract against the layout: pins, edges and order, blockages
views-lef-check: views
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; for revision in $(VIEWS_REVISIONS); do \
	  python3 scripts/check_views_lef.py $(VIEWS_DIR)/$$revision/$(TOP).lef $(VIEWS_DIR)/$$revision/$(TOP).def \
	    $(VIEWS_TECH_LEF) > $(VIEWS_CHECK_DIR)/lef_$$revision.txt || status=1; \
	  echo "$$revision: $$(tail -1 $(VIEWS_CHECK_DIR)/lef_$$revision.txt)"; \
	done; exit $$status
	! python3 scripts/check_views_lef.py $(VIEWS_BAD)/funchal_tre.lef $(VIEWS_BAD)/funchal_tre.def $(VIEWS_TECH_LEF) \
	  > $(VIEWS_CHECK_DIR)/lef_bad.txt
	grep -q "order: west edge" $(VIEWS_CHECK_DIR)/lef_bad.txt
	grep -q "clk: layer differ" $(VIEWS_CHECK_DIR)/lef_bad.txt
	grep -q "M7 is not blocked" $(VIEWS_CHECK_DIR)/lef_bad.txt
	grep -q "M8: .* neither blocked nor pins" $(VIEWS_CHECK_DIR)/lef_bad.txt
	grep -q "M9: obstructions lie over pins VDD, VSS" $(VIEWS_CHECK_DIR)/lef_bad.txt
	@echo "views-lef-check: the bad abstract fails on each planted fault"

# every port of each model has its arcs, every clock its insertion delay
views-liberty-check: views
	mkdir -p $(VIEWS_CHECK_DIR)
	status=0; for revision in $(VIEWS_REVISIONS); do for corner in slow fast; do \
	  python3 scripts/check_views_liberty.py $(VIEWS_DIR)/$$revision/$(TOP)_$$corner.lib $(VIEWS_DIR)/$$revision/$(TOP)_func.sdc \
	    > $(VIEWS_CHECK_DIR)/liberty_$${revision}_$$corner.txt || status=1; \
	  echo "$$revision $$corner: $$(tail -1 $(VIEWS_CHECK_DIR)/liberty_$${revision}_$$corner.txt)"; \
	done; done; exit $$status
	! python3 scripts/check_views_liberty.py $(VIEWS_BAD)/model.lib $(VIEWS_BAD)/func.sdc > $(VIEWS_CHECK_DIR)/liberty_bad.txt
	grep -q "no insertion delay for clock clk" $(VIEWS_CHECK_DIR)/liberty_bad.txt
	grep -q "desc_in_data\[0\]: no hold check against clk" $(VIEWS_CHECK_DIR)/liberty_bad.txt
	grep -q "rel_out_valid: no clock-to-output arc from clk" $(VIEWS_CHECK_DIR)/liberty_bad.txt
	grep -q "apb_pwdata\[0\]: no setup check against pclk" $(VIEWS_CHECK_DIR)/liberty_bad.txt
	@echo "views-liberty-check: the bad model fails on each planted fault"

# ports timed against flat timing, inputs and outputs of each interface
VIEWS_TIMING_PORTS = desc_in_data[0] through_in_data[0] apb_pwdata[0] rel_out_valid through_out_data[0] apb_prdata[0]
VIEWS_PORT_WORDS = $(foreach port,$(VIEWS_TIMING_PORTS),'$(port)')

# one timing session: flat or model, revision, corner, model file, output folder
views_timing = python3 scripts/check_views_timing.py wrapper $(4) $(5)/wrapper.v && \
  $(VIEWS_SESSION) WORK_HOME=$(abspath $(VIEWS_CHECK_DIR))/orfs run RUN_SCRIPT=$(CURDIR)/scripts/views_port_timing.tcl \
  RUN_LOG_NAME_STEM=timing_$(2)_$(3)_$(1) VIEWS_TIMING=$(1) VIEWS_CORNER=$$(echo $(3) | tr a-z A-Z) \
  VIEWS_DB=$(abspath $(VIEWS_DIR))/$(2)/$(TOP).odb VIEWS_SPEF=$(abspath $(VIEWS_DIR))/$(2)/$(TOP).spef \
  VIEWS_MODEL=$(CURDIR)/$(4) VIEWS_WRAPPER=$(CURDIR)/$(5)/wrapper.v VIEWS_SDC=$(abspath $(NODRIVE_SDC)) \
  VIEWS_TABLE=$(CURDIR)/$(5)/$(1).txt VIEWS_TIMING_PORTS='$(VIEWS_TIMING_PORTS)' PORT_BUDGETS=$(call view_budgets,$(2)) \
  > $(5)/$(1).log 2>&1 || { tail $(5)/$(1).log; exit 1; }

# the models against flat timing of the same layout, SPEF and constraints, at each corner
views-timing-check: views
	status=0; for revision in $(VIEWS_REVISIONS); do for corner in slow fast; do \
	  out=$(VIEWS_CHECK_DIR)/$$revision/$$corner; mkdir -p $$out; \
	  model=$(VIEWS_DIR)/$$revision/$(TOP)_$$corner.lib; \
	  $(call views_timing,flat,$$revision,$$corner,$$model,$$out); \
	  $(call views_timing,model,$$revision,$$corner,$$model,$$out); \
	  python3 scripts/check_views_timing.py compare $$out/flat.txt $$out/model.txt --ports $(VIEWS_PORT_WORDS) \
	    > $$out/compare.txt || status=1; \
	  echo "$$revision $$corner: $$(tail -1 $$out/compare.txt)"; \
	done; done; exit $$status
	out=$(VIEWS_CHECK_DIR)/bad; mkdir -p $$out; \
	$(call views_timing,model,$(firstword $(VIEWS_REVISIONS)),slow,$(VIEWS_BAD)/timing.lib,$$out); \
	! python3 scripts/check_views_timing.py compare $(VIEWS_CHECK_DIR)/$(firstword $(VIEWS_REVISIONS))/slow/flat.txt $$out/model.txt \
	  --ports $(VIEWS_PORT_WORDS) > $$out/compare.txt
	grep -q "^desc_in_data\[0\] *setup .* off$$" $(VIEWS_CHECK_DIR)/bad/compare.txt
	grep -q "^rel_out_valid *late .* off$$" $(VIEWS_CHECK_DIR)/bad/compare.txt
	grep -q "^clk *latency_max .* off$$" $(VIEWS_CHECK_DIR)/bad/compare.txt
	@echo "views-timing-check: the bad model fails on each planted fault"
