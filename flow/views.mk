VIEWS_DIR := $(BUILD)/views
VIEWS_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=views
NODRIVE_SDC = $(VIEWS_DIR)/constraints/funchal_tre_func.sdc

.PHONY: views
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
cp $(word 2,$^) $(@D)/$(TOP).gds
touch $@
endef

# the base GDS comes with the final database
$(FLOW_DIR)/final/$(TOP).gds: $(FLOW_DIR)/final.odb

$(VIEWS_DIR)/base/done: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final/$(TOP).gds $(NODRIVE_SDC) flow/views.tcl
	$(write_views)

$(VIEWS_DIR)/eco/done: $(ECO_DIR)/$(TOP).odb $(ECO_DIR)/$(TOP).gds $(NODRIVE_SDC) flow/views.tcl
	$(write_views)
