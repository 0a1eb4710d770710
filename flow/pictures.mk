# placement pictures
# A picture is drawn from the DEF that is already there. The DEF is no prerequisite, because
# make would then bring it up to date with a layout run, so the picture is redrawn only when
# the DEF is newer than it.
PICTURE_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeregfile_64x64.lef)
PLACEMENT_PICTURE = $(PYTHON_EXE) scripts/placement_picture.py

# $(call placement_picture,PICTURE,DEF,OPTIONS)
define placement_picture
$(1): $$(if $$(shell test $(2) -nt $(1) && echo newer),FORCE)
	$$(PLACEMENT_PICTURE) $(2) $$@ --lef $$(PICTURE_LEFS) $(3)
endef

.PHONY: pictures FORCE
FORCE:

pictures: $(FLOW_DIR)/placement.png $(FLOW_DIR)/eco/placement.png $(FLOW_DIR)/eco/rerouted_nets.png

$(eval $(call placement_picture,$(FLOW_DIR)/placement.png,$(FLOW_DIR)/final.def))
$(eval $(call placement_picture,$(FLOW_DIR)/eco/placement.png,$(FLOW_DIR)/eco/$(TOP).def))
$(eval $(call placement_picture,$(FLOW_DIR)/eco/rerouted_nets.png,$(FLOW_DIR)/eco/$(TOP).def,\
  --nets $(FLOW_DIR)/eco/rerouted_nets.txt --title "$(TOP) eco rerouted nets"))

# the metal revision's placement, and its changed nets over the west edge where they lie
pictures: $(FLOW_DIR)/metal/placement.png $(FLOW_DIR)/metal/changed_nets.png

$(eval $(call placement_picture,$(FLOW_DIR)/metal/placement.png,$(FLOW_DIR)/metal/$(TOP).def))
$(eval $(call placement_picture,$(FLOW_DIR)/metal/changed_nets.png,$(FLOW_DIR)/metal/$(TOP).def,\
  --nets $(FLOW_DIR)/metal/changed_nets.txt --area 0 40 60 110 --width 1200 --title "$(TOP) metal changed nets"))
