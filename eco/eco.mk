ECO_DIR := $(FLOW_DIR)/eco
ECO_BASE ?= $(FLOW_DIR)/final.odb
ECO_CELL_LIMIT ?= 3000
ECO_RESULTS = $(FLOW_DIR)/orfs/results/asap7/$(TOP)/eco
ECO_LOGS = $(FLOW_DIR)/orfs/logs/asap7/$(TOP)/eco
ECO_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=eco PORT_BUDGETS=eco

.PHONY: eco eco-equivalence eco-budgets eco-pins eco-clocks eco-wires
eco: $(ECO_DIR)/$(TOP).def $(ECO_DIR)/$(TOP).gds $(ECO_DIR)/disturbance.txt $(ECO_DIR)/rerouted_nets.txt

# pins moved, nets rerouted and timing repaired on the routed base database, filled
$(ECO_RESULTS)/6_1_fill.odb: $(ECO_BASE) eco/eco.tcl eco/route_changes.tcl $(CONSTRAINTS)
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_BASE=$(abspath $(ECO_BASE)) ECO_CELL_LIMIT=$(ECO_CELL_LIMIT) > $(FLOW_DIR)/eco.log 2>&1 \
	  || { grep -h "^eco\|ERROR\|^Error" $(FLOW_DIR)/eco.log | tail -20; exit 1; }
	@grep -h "^eco" $(FLOW_DIR)/eco.log

# final report and GDS of the eco revision
$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW) do-6_report do-gds

$(ECO_DIR)/$(TOP).gds: $(ECO_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/$(TOP).odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/$(TOP).def
	python3 scripts/gds_fixed_date.py $< $@

$(ECO_DIR)/$(TOP).def: $(ECO_DIR)/$(TOP).gds

$(ECO_DIR)/disturbance.txt: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	grep -h "^eco" $(ECO_LOGS)/6_0_eco.log > $@

$(ECO_DIR)/rerouted_nets.txt: $(ECO_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	cp $(ECO_RESULTS)/6_1_rerouted_nets.txt $@

# equivalence of the eco netlist, scan and all, with the frozen RTL in functional mode, by
# way of the base's final netlist
eco-equivalence: $(ECO_DIR)/equivalence/passed

$(ECO_DIR)/$(TOP).v: $(ECO_DIR)/$(TOP).gds flow/write_netlist.tcl
	LAYOUT_DB=$(ECO_DIR)/$(TOP).odb LAYOUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $@.log 2>&1

$(ECO_DIR)/equivalence/passed: $(ECO_DIR)/$(TOP).v $(FLOW_DIR)/equivalence_final/passed
	THREADS=$(THREADS) $(EQUIVALENCE_CHECK) $(DESIGN_JSON) $< $(@D) $(FLOW_DIR)/final.v
	touch $@

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/$(TOP).gds

# both layouts at the eco port budgets, as the eco stage timed them on extracted wires
# before and after its changes. Sign-off reads the eco's SDC at the eco budgets, but holds
# the SDC itself only to the locked base budgets.
eco-budgets: $(ECO_DIR)/disturbance.txt
	python3 scripts/check_eco_budgets.py $<
	! python3 scripts/check_eco_budgets.py tests/cases/eco_budgets_base_bad.txt > /dev/null
	! python3 scripts/check_eco_budgets.py tests/cases/eco_budgets_after_bad.txt > /dev/null

# the eco's pins against the base's, from the two final DEFs, and the check's failure on each
# bad case. The target builds nothing: make signoff runs it once both revisions are built.
ECO_CHECK_DIR = $(BUILD)/ecocheck

eco-pins:
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_eco_pins.py $(FLOW_DIR)/final/$(TOP).def $(ECO_DIR)/$(TOP).def \
	  | tee $(ECO_CHECK_DIR)/pins.txt; exit $${PIPESTATUS[0]}
	python3 scripts/check_eco_pins.py tests/cases/eco_pins_base.def tests/cases/eco_pins_good.def > /dev/null
	! python3 scripts/check_eco_pins.py tests/cases/eco_pins_base.def tests/cases/eco_pins_swapped.def > /dev/null
	! python3 scripts/check_eco_pins.py tests/cases/eco_pins_base.def tests/cases/eco_pins_west.def > /dev/null
	! python3 scripts/check_eco_pins.py tests/cases/eco_pins_base.def tests/cases/eco_pins_layer.def > /dev/null
	! python3 scripts/check_eco_pins.py tests/cases/eco_pins_base.def tests/cases/eco_pins_other.def > /dev/null
	@echo "eco pins: the check fails on each bad case, as it must"

# clock cells, clock nets and each sink's leaf net of both revisions, which must be identical;
# the bad cases run first, so that a difference on the build still leaves the check tested
eco-clocks:
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/compare_clock_trees.py tests/cases/eco_clocks_base.def tests/cases/eco_clocks_good.def > /dev/null
	! python3 scripts/compare_clock_trees.py tests/cases/eco_clocks_base.def tests/cases/eco_clocks_buffer.def > /dev/null
	! python3 scripts/compare_clock_trees.py tests/cases/eco_clocks_base.def tests/cases/eco_clocks_leaf.def > /dev/null
	! python3 scripts/compare_clock_trees.py tests/cases/eco_clocks_base.def tests/cases/eco_clocks_wire.def > /dev/null
	@echo "clock trees: the comparison fails on each bad case, as it must"
	python3 scripts/compare_clock_trees.py $(FLOW_DIR)/final/$(TOP).def $(ECO_DIR)/$(TOP).def \
	  | tee $(ECO_CHECK_DIR)/clocks.txt; exit $${PIPESTATUS[0]}

# nets whose wires differ between the two final DEFs, each of which must be one that the eco
# freed and routed again, and must reach a pin or cell that differs between the DEFs; the bad
# cases run first
eco-wires: $(ECO_DIR)/rerouted_nets.txt
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_eco_wires.py tests/cases/eco_wires_base.def tests/cases/eco_wires_good.def \
	  tests/cases/eco_wires_freed.txt > /dev/null
	! python3 scripts/check_eco_wires.py tests/cases/eco_wires_base.def tests/cases/eco_wires_other.def \
	  tests/cases/eco_wires_freed.txt > /dev/null
	! python3 scripts/check_eco_wires.py tests/cases/eco_wires_base.def tests/cases/eco_wires_clock.def \
	  tests/cases/eco_wires_freed.txt > /dev/null
	! python3 scripts/check_eco_wires.py tests/cases/eco_wires_base.def tests/cases/eco_wires_uncaused.def \
	  tests/cases/eco_wires_freed_uncaused.txt > $(ECO_CHECK_DIR)/wires_uncaused.txt
	grep -q "net net1: wiring differs, no cause in the DEFs" $(ECO_CHECK_DIR)/wires_uncaused.txt
	! python3 scripts/check_eco_wires.py tests/cases/eco_wires_base.def tests/cases/eco_wires_good.def \
	  tests/cases/eco_wires_freed_uncaused.txt > $(ECO_CHECK_DIR)/wires_unchanged.txt
	grep -q "net net1: freed with its wires unchanged, no cause in the DEFs" $(ECO_CHECK_DIR)/wires_unchanged.txt
	@echo "eco wires: the check fails on each bad case, as it must"
	python3 scripts/check_eco_wires.py $(FLOW_DIR)/final/$(TOP).def $(ECO_DIR)/$(TOP).def $< \
	  | tee $(ECO_CHECK_DIR)/wires.txt; exit $${PIPESTATUS[0]}

# the through-bus output wires in the south strip, for the run record
$(ECO_DIR)/bus.png: $(ECO_DIR)/$(TOP).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ LAYOUT_NETS='through_out_*' \
	  LAYOUT_AREA="150 0 350 50" LAYOUT_RESOLUTION=0.2 openroad -exit -no_splash flow/picture.tcl > $@.log 2>&1
