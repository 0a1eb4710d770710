METAL_DIR := $(FLOW_DIR)/metal
METAL_START ?= $(ECO_DIR)/$(TOP).odb
METAL_DESIGN := eco/metal/design.json
METAL_SYNTH := $(METAL_DIR)/synth/$(TOP).v
METAL_RESULTS = $(FLOW_DIR)/orfs/results/asap7/$(TOP)/metal
METAL_LOGS = $(FLOW_DIR)/orfs/logs/asap7/$(TOP)/metal
METAL_FLOW = $(LAYOUT_FLOW) FLOW_VARIANT=metal PORT_BUDGETS=eco

.PHONY: metal metal-synth metal-equivalence metal-wires metal-checks
metal: $(METAL_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).gds $(METAL_DIR)/$(TOP).v $(METAL_DIR)/changes.txt

# the revision's RTL synthesized as the frozen RTL is, for sign-off's netlist comparison
metal-synth: $(METAL_SYNTH)

$(METAL_SYNTH): metal-rtl FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(METAL_DIR) DESIGN_JSON=$(METAL_DESIGN) $@

# spare gates connected and the changed nets routed on the routed eco database
$(METAL_RESULTS)/6_1_fill.odb: $(METAL_START) eco/metal/metal.tcl eco/route_changes.tcl $(CONSTRAINTS)
	$(METAL_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/metal/metal.tcl RUN_LOG_NAME_STEM=6_0_metal \
	  METAL_START=$(abspath $(METAL_START)) > $(FLOW_DIR)/metal.log 2>&1 \
	  || { grep -h "^metal\|ERROR\|^Error" $(FLOW_DIR)/metal.log | tail -20; exit 1; }
	@grep -h "^metal" $(FLOW_DIR)/metal.log

# final report and GDS of the metal revision
$(METAL_RESULTS)/6_final.gds: $(METAL_RESULTS)/6_1_fill.odb
	$(METAL_FLOW) do-6_report do-gds

$(METAL_DIR)/$(TOP).gds: $(METAL_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $(METAL_RESULTS)/6_final.odb $(METAL_DIR)/$(TOP).odb
	cp $(METAL_RESULTS)/6_final.def $(METAL_DIR)/$(TOP).def
	python3 scripts/gds_fixed_date.py $< $@

$(METAL_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).odb: $(METAL_DIR)/$(TOP).gds

$(METAL_DIR)/changes.txt: $(METAL_RESULTS)/6_1_fill.odb
	mkdir -p $(@D)
	grep -h "^metal" $(METAL_LOGS)/6_0_metal.log > $@
	cp $(METAL_RESULTS)/6_1_changed_nets.txt $(METAL_DIR)/changed_nets.txt

$(METAL_DIR)/$(TOP).v: $(METAL_DIR)/$(TOP).gds flow/write_netlist.tcl
	LAYOUT_DB=$(METAL_DIR)/$(TOP).odb LAYOUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $@.log 2>&1

# equivalence of the metal netlist, scan and all, with the revision's RTL in functional mode,
# by way of the revision's synthesized netlist
metal-equivalence: $(METAL_DIR)/equivalence/passed

$(METAL_DIR)/equivalence_synth/passed: $(METAL_SYNTH)
	THREADS=$(THREADS) $(EQUIVALENCE_CHECK) $(METAL_DESIGN) $< $(@D)
	touch $@

$(METAL_DIR)/equivalence/passed: $(METAL_DIR)/$(TOP).v $(METAL_DIR)/equivalence_synth/passed
	THREADS=$(THREADS) $(EQUIVALENCE_CHECK) $(METAL_DESIGN) $< $(@D) $(METAL_SYNTH)
	touch $@

# nets whose wires differ between the eco and metal DEFs, which must be exactly those whose
# connections differ, with every cell in place; the bad cases run first
metal-wires: $(METAL_DIR)/changes.txt
	mkdir -p $(ECO_CHECK_DIR)
	python3 scripts/check_eco_wires.py --metal-only tests/cases/metal_wires_eco.def tests/cases/metal_wires_good.def \
	  tests/cases/metal_wires_changed.txt > /dev/null
	! python3 scripts/check_eco_wires.py --metal-only tests/cases/metal_wires_eco.def tests/cases/metal_wires_rewired.def \
	  tests/cases/metal_wires_changed.txt > $(ECO_CHECK_DIR)/metal_wires_rewired.txt
	grep -q "wiring differs, connections unchanged" $(ECO_CHECK_DIR)/metal_wires_rewired.txt
	! python3 scripts/check_eco_wires.py --metal-only tests/cases/metal_wires_eco.def tests/cases/metal_wires_cell.def \
	  tests/cases/metal_wires_changed.txt > $(ECO_CHECK_DIR)/metal_wires_cell.txt
	grep -q "cell .* differs" $(ECO_CHECK_DIR)/metal_wires_cell.txt
	@echo "metal wires: the check fails on each bad case, as it must"
	python3 scripts/check_eco_wires.py --metal-only $(ECO_DIR)/$(TOP).def $(METAL_DIR)/$(TOP).def $(METAL_DIR)/changed_nets.txt \
	  | tee $(ECO_CHECK_DIR)/metal_wires.txt; exit $${PIPESTATUS[0]}
