SPARES_DEF ?= $(FLOW_DIR)/final/$(TOP).def
SPARES_NETLIST ?= $(FLOW_DIR)/final.v
SPARES_CHAINS ?= $(FLOW_DIR)/scan_chains.tsv
SPARES_REFERENCE ?= $(FLOW_DIR)/floorplan.def
# the metal revision's report of the spares that it connected, which are exempt from the tie
# and load rules
SPARES_USED ?=
SPARES_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeregfile_64x64.lef)
SPARES_CHECK_DIR = $(BUILD)/spares-check
SPARES_CHECK = python3 scripts/check_spares.py

SPARES_SETTINGS = $(addprefix --config ,flow/config.mk $(GRADE_SETTINGS))

# the written cases use a module of three cells and a tie
SPARES_CASE = $(SPARES_CHECK) --lef tests/cases/spares_cells.lef --recipe "INVx1:1 NAND2xp5:1 SDFHx1:1"
SPARES_LEAF = --config tests/cases/spares_leaf.mk

# a bad case must fail with its own fault among the lines
SPARES_BAD = $(SPARES_CASE) $(2) > $(SPARES_CHECK_DIR)/case_$(1).txt; test $$? = 1 \
  && grep -qF "$(3)" $(SPARES_CHECK_DIR)/case_$(1).txt \
  || { cat $(SPARES_CHECK_DIR)/case_$(1).txt; echo "spares: case $(1) did not fail as it must"; exit 1; }

# the spare cells of the final layout against the recipe in the flow settings, its netlist,
# its scan chains and the floorplan, after the good and bad cases. The target builds nothing.
# Where the settings hang the spare flip-flops on clock leaves, the cases of that rule run too.
.PHONY: spares spares-leaf-cases
spares:
	mkdir -p $(SPARES_CHECK_DIR)
	$(SPARES_CASE) tests/cases/spares_good.def --netlist tests/cases/spares_good.v \
	  --chains tests/cases/spares_chains.tsv --reference tests/cases/spares_good.def > $(SPARES_CHECK_DIR)/case_good.txt \
	  || { cat $(SPARES_CHECK_DIR)/case_good.txt; exit 1; }
	$(call SPARES_BAD,far,tests/cases/spares_far.def,fault: reach: TAP_1 is 40.47 um from the nearest module)
	$(call SPARES_BAD,missing,tests/cases/spares_missing.def,fault: recipe: module 1 has 0 NAND2xp5)
	$(call SPARES_BAD,open,tests/cases/spares_open.def,fault: ties: spare_0_nand2_0/B is open)
	$(call SPARES_BAD,tied,tests/cases/spares_tied.def,fault: ties: spare_2_inv_0/A is tied to net n1)
	$(call SPARES_BAD,load,tests/cases/spares_load.def,fault: loads: spare_1_inv_0/Y drives u_inv/A)
	$(call SPARES_BAD,chain,tests/cases/spares_good.def --chains tests/cases/spares_chains_spare.tsv,fault: scan: spare_1_flop_0 is chain 0)
	$(call SPARES_BAD,moved,tests/cases/spares_moved.def --reference tests/cases/spares_good.def,fault: reference: spare_1_flop_0 is at (49032 2970) FS)
	$(call SPARES_BAD,area,tests/cases/spares_area.def,fault: area: spare cells take 4.91%)
	$(call SPARES_BAD,lvt,tests/cases/spares_lvt.def,fault: cells: spare_2_inv_0 is INVx1_ASAP7_75t_L)
	$(call SPARES_BAD,clock,tests/cases/spares_clock.def,fault: clocks: net clk of spare_0_flop_0 is a clock net)
	$(call SPARES_BAD,netlist,tests/cases/spares_good.def --netlist tests/cases/spares_netlist.v,fault: netlist: spare_1_nand2_0/A is on n2)
	$(call SPARES_BAD,name,tests/cases/spares_name.def,fault: spare name does not parse: spare_2_invert_0)
	$(call SPARES_BAD,none,tests/cases/spares_none.def,fault: no module found)
	$(call SPARES_BAD,used,tests/cases/spares_good.def --used tests/cases/spares_used.txt,fault: used: used spare spare_0_inv_0/A is still tied)
	$(SPARES_CHECK) tests/cases/spares_good.def --lef tests/cases/spares_cells.lef \
	  --config tests/cases/spares_no_recipe.mk > $(SPARES_CHECK_DIR)/case_recipe.txt; test $$? = 1 \
	  && grep -qF "SPARE_MODULE is not set" $(SPARES_CHECK_DIR)/case_recipe.txt \
	  || { cat $(SPARES_CHECK_DIR)/case_recipe.txt; echo "spares: case recipe did not fail as it must"; exit 1; }
	@echo "spares: the check passes the good case and fails each bad case, as it must"
	rule=$$($(SPARES_CHECK) --rule $(SPARES_SETTINGS)) || { echo "$$rule"; exit 1; }; \
	  echo "spares: the settings take the $$rule rule for spare flip-flop clocks"; \
	  test "$$rule" = tie || $(MAKE) --no-print-directory spares-leaf-cases
	$(SPARES_CHECK) $(SPARES_DEF) $(addprefix --lef ,$(SPARES_LEFS)) --netlist $(SPARES_NETLIST) \
	  --chains $(SPARES_CHAINS) --reference $(SPARES_REFERENCE) $(SPARES_SETTINGS) \
	  $(addprefix --used ,$(SPARES_USED)) \
	  | tee $(SPARES_CHECK_DIR)/spares.txt; exit $${PIPESTATUS[0]}

# the leaf rule: a tree with a clock gate, and the placed layout before the tree is built
spares-leaf-cases:
	mkdir -p $(SPARES_CHECK_DIR)
	for case in good placed; do \
	  $(SPARES_CASE) $(SPARES_LEAF) tests/cases/spares_leaf_$$case.def --chains tests/cases/spares_chains.tsv \
	    > $(SPARES_CHECK_DIR)/case_leaf_$$case.txt || { cat $(SPARES_CHECK_DIR)/case_leaf_$$case.txt; exit 1; }; \
	done
	$(call SPARES_BAD,leaf_gated,$(SPARES_LEAF) tests/cases/spares_leaf_gated.def,fault: clocks: spare_2_flop_0/CLK is on net clk_gated behind clock gate u_icg)
	$(call SPARES_BAD,leaf_tied,$(SPARES_LEAF) tests/cases/spares_leaf_tied.def,fault: clocks: spare_1_flop_0/CLK is tied by spare_1_tie_0 on net spare_1_low_0)
	$(call SPARES_BAD,leaf_open,$(SPARES_LEAF) tests/cases/spares_leaf_open.def,fault: clocks: spare_0_flop_0/CLK is open)
	$(call SPARES_BAD,leaf_inverted,$(SPARES_LEAF) tests/cases/spares_leaf_inverted.def,fault: clocks: spare_2_flop_0/CLK is on net clknet_inverted of inverted polarity)
	$(call SPARES_BAD,leaf_port,$(SPARES_LEAF) tests/cases/spares_leaf_port.def,fault: clocks: spare_0_flop_0/CLK is on net clk of port clk and not on a leaf of its tree)
	$(call SPARES_BAD,leaf_block,$(SPARES_LEAF) tests/cases/spares_good.def,fault: clocks: spare_0_flop_0/CLK is tied by spare_0_tie_0 on net spare_0_low_0)
	@echo "spares: under the leaf rule the check passes both good cases and fails each bad case, as it must"
