VIEWS_DIR := $(BUILD)/views
VIEWS_BASE_DB ?= $(FLOW_DIR)/final.odb
VIEWS_BASE_GDS ?= $(FLOW_DIR)/final/$(TOP).gds
VIEWS_ECO_DB ?= $(ECO_DIR)/$(TOP).odb
VIEWS_ECO_GDS ?= $(ECO_DIR)/$(TOP).gds
NODRIVE_SDC = $(VIEWS_DIR)/constraints/funchal_tre_func.sdc

# The views are timed in the functional mode as sign-off times it, with the test pins held
# by case analysis, so the layout flow's TEST_PINS=free is cleared.
VIEWS_SESSION = $(LAYOUT_FLOW) FLOW_VARIANT=views TEST_PINS=
VIEWS_FLOW = $(VIEWS_SESSION) WORK_HOME=$(abspath $(VIEWS_DIR))/orfs

# the committed views, which sign-off holds equal to each rebuild
VIEWS_SMALL = $(TOP).lef $(TOP)_slow.lib $(TOP)_fast.lib $(TOP)_func.sdc $(TOP)_shift.sdc
VIEWS_FILES = $(TOP).odb $(TOP).def $(TOP).gds $(TOP).v $(TOP).spef $(VIEWS_SMALL)

.PHONY: views views-commit views-manifest
views: $(VIEWS_DIR)/base/done $(VIEWS_DIR)/eco/done

# the functional constraints without set_driving_cell, for the timing models
$(NODRIVE_SDC): constraints/funchal_tre_func.sdc constraints/funchal_tre_interfaces.sdc
	mkdir -p $(@D)
	sed '/set_driving_cell/d' constraints/funchal_tre_interfaces.sdc > $(@D)/funchal_tre_interfaces.sdc
	sed 's|constraints/funchal_tre_interfaces.sdc|$(abspath $(@D))/funchal_tre_interfaces.sdc|' $< > $@
	! grep -q set_driving_cell $@ $(@D)/funchal_tre_interfaces.sdc

# one session for each corner's model and for each mode's constraints
views_step = $(VIEWS_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$(notdir $(@D))_$(1) \
  VIEWS_STEP=$(1) VIEWS_DB=$(abspath $<) VIEWS_OUT=$(abspath $(@D)) VIEWS_SDC=$(abspath $(2)) \
  PORT_BUDGETS=$(notdir $(@D)) > $(@D)/$(1).log 2>&1 || { tail $(@D)/$(1).log; exit 1; }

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

# the built small views into views/, to be committed after a closure run
views-commit: views
	for revision in base eco; do \
	  mkdir -p views/$$revision && cp $(addprefix $(VIEWS_DIR)/$$revision/,$(VIEWS_SMALL)) views/$$revision/ || exit 1; \
	done

# size and sha256 of every built view, for the release notes
views-manifest: views
	cd $(VIEWS_DIR) && for revision in base eco; do \
	  for file in $(addprefix $$revision/,$(VIEWS_FILES)); do \
	    test -f $$file || { echo "views: $$file is missing" >&2; exit 1; }; \
	    printf '%s %11d %s\n' $$(sha256sum $$file | cut -d' ' -f1) $$(stat -c %s $$file) $$file; \
	  done; \
	done > manifest.txt
	cat $(VIEWS_DIR)/manifest.txt
