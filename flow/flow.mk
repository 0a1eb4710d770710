# speed grade
# SPEED_GRADE=1ghz builds the 1 GHz grade of the base revision in a folder of its own; the
# flow settings that differ by grade follow the same variable in flow/config.mk
SPEED_GRADE ?= 830mhz
export SPEED_GRADE
GRADE_FLOW_DIR := build/flow_1ghz
ifeq ($(SPEED_GRADE),1ghz)
FLOW_DIR := $(GRADE_FLOW_DIR)
GRADE_SETTINGS := flow/config_1ghz.mk
export CLOCK_PERIOD_PS := 1000
else ifeq ($(SPEED_GRADE),830mhz)
FLOW_DIR := build/flow
else
$(error SPEED_GRADE is 830mhz or 1ghz)
endif
DESIGN_JSON ?= design.json
TOP := funchal_tre

# level
# LEVEL=funchal_tre_e3 builds the three-engine derivative in a folder of its own, from its own
# top and design file, with the settings that differ from the block's in flow/config_e3.mk
LEVEL ?= funchal_tre
export LEVEL
LEVEL_FLOW_ARGS =
LEVEL_RTL =
ifeq ($(LEVEL),funchal_tre_e3)
ifneq ($(SPEED_GRADE),830mhz)
$(error the derivative has no speed grade)
endif
FLOW_DIR := build/flow_e3
GRADE_SETTINGS := flow/config_e3.mk
DESIGN_JSON := e3/design.json
TOP := funchal_tre_e3
LEVEL_FLOW_ARGS = DESIGN_CONFIG=$(CURDIR)/flow/config_e3.mk
LEVEL_RTL = build/metal/rtl/funchal_tre_e3.sv $(addprefix build/e3/rtl/,tre_engine_queue.sv tre_distributor.sv)
else ifneq ($(LEVEL),funchal_tre)
$(error LEVEL is funchal_tre or funchal_tre_e3)
endif
PYTHON_EXE ?= python3
ORFS_RESULTS = $(FLOW_DIR)/orfs/results/asap7/$(TOP)/base
ORFS_REPORTS = $(FLOW_DIR)/orfs/reports/asap7/$(TOP)/base
ORFS_LOGS = $(FLOW_DIR)/orfs/logs/asap7/$(TOP)/base
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS = $(wildcard constraints/*.sdc)
# The platform bars every cell with xp in its name, the delay cells (HB*xp67) among them,
# and sets its list after flow/config.mk is read, so the layout's list goes on make's
# command line. With the delay cells, hold repair pads a path with one cell where it
# took two or three buffers.
LAYOUT_DONT_USE = *x1p*_ASAP7* [A-GI-Z]*xp*_ASAP7* HAxp5_ASAP7* SDF* ICG*
# the flow's stages run one at a time, also under make -j, since their targets do not
# order themselves
LAYOUT_FLOW = $(FLOW) -j1 DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(LEVEL_FLOW_ARGS)

LAYOUT_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/scan_common.tcl flow/scan_swap.tcl flow/pins.tcl \
  flow/macros.tcl flow/pdn.tcl flow/pdn_seams.tcl flow/post_pdn.tcl flow/spare_cells.tcl

.PHONY: synth floorplan place cts route final equivalence final-equivalence equivalence-selftest route-overflow ci-flow ci-early ci-early-synth ci-floorplan-check FORCE
FORCE:

# content keys
$(FLOW_DIR)/keys/synth: $(LEVEL_RTL) FORCE
	@KEY_WORDS="$(CLOCK_PERIOD_PS)" scripts/content_key.sh $@ $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)

$(FLOW_DIR)/keys/floorplan: $(FLOW_DIR)/synth/$(TOP).v FORCE
	@KEY_WORDS="$(LAYOUT_DONT_USE)" scripts/content_key.sh $@ $< $(LAYOUT_SCRIPTS) $(GRADE_SETTINGS) $(CONSTRAINTS) tools/tools.mk

$(FLOW_DIR)/keys/place: $(FLOW_DIR)/floorplan.odb FORCE
	@KEY_WORDS="PORT_BUDGETS=$(PORT_BUDGETS)" scripts/content_key.sh $@ $< flow/config.mk $(GRADE_SETTINGS) \
	  flow/scan_stitch.tcl flow/place_checks.tcl flow/place_density.tcl flow/post_global_place.tcl flow/port_buffers.tcl $(CONSTRAINTS)

# synthesis
synth: $(FLOW_DIR)/synth/$(TOP).v

$(FLOW_DIR)/synth/$(TOP).v: $(FLOW_DIR)/keys/synth
	rm -rf $(@D) && mkdir -p $(@D)
	DESIGN_TOP=$(TOP) DESIGN_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/funchal_tre_func.sdc \
	  SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(@D)/synth.log

# floorplan: outline, scan cells, macros, pins, taps and grid
floorplan: $(FLOW_DIR)/floorplan.def

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/keys/floorplan
	rm -rf $(FLOW_DIR)/orfs
	$(LAYOUT_FLOW) do-yosys do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $@

# placement through detailed placement, with the scan chains stitched after global placement
place: $(FLOW_DIR)/place.def $(FLOW_DIR)/place.png $(FLOW_DIR)/place_timing.txt

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/keys/place
	$(LAYOUT_FLOW) do-place
	cp $(ORFS_RESULTS)/3_place.odb $@
	cp $(ORFS_REPORTS)/scan_chains.tsv $(FLOW_DIR)/scan_chains.tsv

# placed timing at the slow corner with ideal clocks, to judge a change before the clock tree
$(FLOW_DIR)/place_timing.txt: $(FLOW_DIR)/place.odb flow/report_timing.tcl $(CONSTRAINTS)
	LAYOUT_DB=$< LAYOUT_SDC=constraints/funchal_tre_func.sdc $(LAYOUT) flow/report_timing.tcl \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }
	grep -A12 "^worst slack max\|^tns\|^worst slack min\|^Endpoint" $@.log > $@
	cat $@

# clock tree, with timing repaired against the port budgets of the built tree
$(FLOW_DIR)/keys/cts: $(FLOW_DIR)/place.odb FORCE
	@KEY_WORDS="PORT_CLOCK_WINDOW=$(PORT_CLOCK_WINDOW)" scripts/content_key.sh $@ $< flow/config.mk $(GRADE_SETTINGS) \
	  flow/pre_cts.tcl flow/post_cts.tcl flow/clock_tree.tcl flow/port_clock.tcl flow/scan_order.tcl flow/scan_common.tcl $(CONSTRAINTS) tools/tools.mk

cts: $(FLOW_DIR)/cts.def $(FLOW_DIR)/cts_clock.txt

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/keys/cts
	$(LAYOUT_FLOW) do-cts
	cp $(ORFS_RESULTS)/4_cts.odb $@

# skew and insertion delay by group of sinks, at each corner
$(FLOW_DIR)/cts_clock.txt: $(FLOW_DIR)/cts.odb flow/report_clock.tcl flow/clock_tree.tcl
	for corner in SS TT FF; do \
	  LAYOUT_DB=$< CORNER_NAME=$$corner $(LAYOUT) flow/report_clock.tcl \
	    > $(FLOW_DIR)/cts_clock_$$corner.log 2>&1 || { tail $(FLOW_DIR)/cts_clock_$$corner.log; exit 1; }; \
	  grep "^clock" $(FLOW_DIR)/cts_clock_$$corner.log; \
	done > $@.new
	mv $@.new $@
	cat $@

# global and detailed routing
$(FLOW_DIR)/keys/route: $(FLOW_DIR)/cts.odb FORCE
	@scripts/content_key.sh $@ $< flow/config.mk $(GRADE_SETTINGS) tools/tools.mk tools/post_route.tcl flow/route_layers.tcl flow/port_arrival.tcl flow/clock_tree.tcl

route: $(FLOW_DIR)/route.def $(FLOW_DIR)/overflow.txt

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/keys/route
	$(LAYOUT_FLOW) do-route
	cp $(ORFS_RESULTS)/5_route.odb $@

# global route overflow by layer, and the congested edges drawn over the floorplan
$(FLOW_DIR)/overflow.txt: $(FLOW_DIR)/route.odb
	grep -h "GRT-9038\|^M[0-9] \|^Total" $(ORFS_LOGS)/5_1_grt.log > $@
	grep -q "^Total" $@
	# the router writes no congestion report when its last round ends without overflow
	if [ -e $(ORFS_REPORTS)/congestion.rpt ]; then \
	  cp $(ORFS_REPORTS)/congestion.rpt $(FLOW_DIR)/congestion.rpt; \
	else \
	  grep -q "^Total.* 0 / *0 / *0 *$$" $@ && : > $(FLOW_DIR)/congestion.rpt; \
	fi

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/overflow.txt $(FLOW_DIR)/final.def scripts/congestion_map.py
	$(PYTHON_EXE) scripts/congestion_map.py $(FLOW_DIR)/final.def \
	  $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	  $(FLOW_DIR)/congestion.rpt $@

# fill, final reports and GDS
# The GDS is copied with its dates fixed, so that a rebuild matches it by checksum.
$(FLOW_DIR)/keys/final: $(FLOW_DIR)/route.odb FORCE
	@scripts/content_key.sh $@ $< flow/config.mk $(GRADE_SETTINGS) flow/final_rc.tcl

final: $(FLOW_DIR)/final.def $(FLOW_DIR)/final/$(TOP).def

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/keys/final
	$(LAYOUT_FLOW) do-finish do-gds
	cp $(ORFS_RESULTS)/6_final.odb $@
	mkdir -p $(FLOW_DIR)/final
	python3 scripts/gds_fixed_date.py $(ORFS_RESULTS)/6_final.gds $(FLOW_DIR)/final/$(TOP).gds

$(FLOW_DIR)/final/$(TOP).def: $(FLOW_DIR)/final.def
	cp $< $@

# exchange views
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(LAYOUT) flow/write_def.tcl > $(FLOW_DIR)/$*.def.log 2>&1

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$< LAYOUT_PICTURE=$@ openroad -exit -no_splash flow/picture.tcl \
	  > $(FLOW_DIR)/$*.png.log 2>&1

# equivalence of the placed netlist, scan and all, with the RTL in functional mode
equivalence: $(FLOW_DIR)/equivalence/passed

$(FLOW_DIR)/place.v: $(FLOW_DIR)/place.odb flow/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $(FLOW_DIR)/place.v.log 2>&1

$(FLOW_DIR)/equivalence/passed: $(FLOW_DIR)/place.v $(FLOW_DIR)/keys/synth
	$(EQUIVALENCE_CHECK) $(DESIGN_JSON) $< $(@D)
	touch $@

# the final netlist against the placed one, which is proved against the RTL; a proof
# straight from the RTL ends undecided on the four-engine final netlists
final-equivalence: $(FLOW_DIR)/equivalence_final/passed

$(FLOW_DIR)/equivalence_final/passed: $(FLOW_DIR)/final.v $(FLOW_DIR)/equivalence/passed
	$(EQUIVALENCE_CHECK) $(DESIGN_JSON) $< $(@D) $(FLOW_DIR)/place.v
	touch $@

# the same proof of a final netlist with one gate changed, which must find the difference
equivalence-selftest: $(FLOW_DIR)/equivalence/passed $(FLOW_DIR)/final.v
	python3 scripts/damage_netlist.py $(FLOW_DIR)/final.v $(FLOW_DIR)/equivalence_damaged.v
	status=0; $(EQUIVALENCE_CHECK) $(DESIGN_JSON) $(FLOW_DIR)/equivalence_damaged.v $(FLOW_DIR)/equivalence_selftest \
	  $(FLOW_DIR)/place.v || status=$$?; test $$status -eq 3

# global route overflow before detailed routing, which must be zero; a miss passes only as
# a row of signoff/pending. Both written cases must fail.
OVERFLOW_KEY = $(if $(LEVEL_RTL),e3_route_overflow,$(if $(filter 1ghz,$(SPEED_GRADE)),grade_route_overflow,base_route_overflow))

route-overflow: $(FLOW_DIR)/overflow.txt
	python3 scripts/check_overflow.py $< --key $(OVERFLOW_KEY) --pending signoff/pending
	! python3 scripts/check_overflow.py tests/cases/overflow_over.txt --key $(OVERFLOW_KEY) > /dev/null
	! python3 scripts/check_overflow.py tests/cases/overflow_unparsed.txt --key $(OVERFLOW_KEY) > /dev/null
	@echo "route overflow: the check fails on both bad cases, as it must"

# checks on every landing
ci-flow: place equivalence

ci-early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/signoff-early

# the early run of a level whose flow stays out of CI, on its synthesized netlist
ci-early-synth: $(FLOW_DIR)/synth/$(TOP).v
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_DIR)/signoff-early-synth

FLOORPLAN_CHECK = tclsh scripts/check_floorplan.tcl
FLOORPLAN_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_256x256.lef fakeregfile_64x64.lef)

# the block's settings, with the derivative's over them
comma := ,
FLOORPLAN_SETTINGS = flow/config.mk$(if $(LEVEL_RTL),$(comma)$(GRADE_SETTINGS))
FLOORPLAN_BAD = $(if $(LEVEL_RTL),tests/cases/floorplan_bad_e3,tests/cases/floorplan_bad)

# the check must pass on the placed layout and fail on the bad case
ci-floorplan-check: $(FLOW_DIR)/place.def
	$(FLOORPLAN_CHECK) $< $(FLOW_DIR)/scan_chains.tsv $(FLOORPLAN_SETTINGS) $(FLOORPLAN_LEFS)
	! $(FLOORPLAN_CHECK) $(FLOORPLAN_BAD)/place.def $(FLOORPLAN_BAD)/scan_chains.tsv \
	  $(FLOORPLAN_SETTINGS) $(FLOORPLAN_LEFS)
