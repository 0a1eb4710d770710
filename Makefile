# Funchal-TRE build
#
# make test      the checks that CI runs on every landing
# make bench     the testbench on the RTL
# make model     the protocol models (not in CI)
# make signoff   every level from a clean checkout to GDS, then sign-off (base, eco, the metal
#                revision and the 1 GHz grade; SPEED_GRADE=1ghz selects the grade for the other targets)
# make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)
# make eco       the eco revision, a script on the routed base database
# make metal     the metal revision, a metal-only change on the routed eco database

SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
BLOCK_CONFIG := signoff/funchal_tre.toml
GRADE_CONFIG := signoff/funchal_tre_1ghz.toml
METAL_CONFIG := signoff/funchal_tre_metal.toml
E3_CONFIG := signoff/funchal_tre_e3.toml
SIGNOFF_CONFIG = $(if $(filter funchal_tre_e3,$(LEVEL)),$(E3_CONFIG),$(if $(filter 1ghz,$(SPEED_GRADE)),$(GRADE_CONFIG),$(BLOCK_CONFIG)))
SIGNOFF_JOBS ?= 8
# --release for a release run; --record needs a run of its own
SIGNOFF_FLAGS ?=

-include tools/tools.mk
-include tools/simulation.mk
-include flow/flow.mk
-include eco/eco.mk
-include eco/metal/metal.mk
-include eco/metal/layout.mk
-include e3/e3.mk
-include flow/spares.mk
-include flow/pictures.mk
-include flow/views.mk
-include flow/reports.mk
-include murphi/model.mk

.PHONY: test bench signoff-early signoff release

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

test: ci-function ci-flow ci-early ci-floorplan-check ci-spares gate-checks vt-share ci-metal ci-grade ci-e3

.PHONY: ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

# the metal revision's lock, design and bench checks, on its patched RTL
.PHONY: ci-metal ci-spares
ci-metal: metal-rtl metal-diff
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-metal

# the spare cells of the placed layout
ci-spares: $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v $(FLOW_DIR)/floorplan.def
	$(MAKE) --no-print-directory spares SPARES_DEF=$(FLOW_DIR)/place.def SPARES_NETLIST=$(FLOW_DIR)/place.v

# the 1 GHz grade: its lock, design and bench checks, and its flow through placement with
# equivalence, the early sign-off run, the floorplan check and the SLVT share
.PHONY: ci-grade
ci-grade:
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-1ghz
	$(MAKE) --no-print-directory SPEED_GRADE=1ghz ci-flow ci-early ci-floorplan-check vt-share

# the derivative's lock, design and bench checks on its patched RTL, and the early run on its
# synthesized netlist; its flow is left to make signoff, because CI would take about ten
# minutes more
.PHONY: ci-e3
ci-e3: e3-rtl
	signoff run $(E3_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/ci-e3
	$(MAKE) --no-print-directory LEVEL=funchal_tre_e3 ci-early-synth

# the workload run's rate on many seeds, each over the bench's measuring window, built as the
# sign-off command builds the bench; LEVEL=funchal_tre_e3 takes the derivative.
# RATE_QUEUE_DEPTH=N is a trial: the derivative's distributor and engine queues, with N
# operations a queue, take the place of the level's own
RATE_DESIGN = $(if $(filter funchal_tre_e3,$(LEVEL)),$(E3_DESIGN),design.json)
RATE_SEEDS ?= $(shell seq 1 24)
RATE_JOBS ?= 8
RATE_QUEUE_DEPTH ?=
SEEDS_DIR = $(BUILD)/rate/$(or $(LEVEL),funchal_tre)$(if $(RATE_QUEUE_DEPTH),_queue$(RATE_QUEUE_DEPTH))
SEEDS_UNITS = $(if $(RATE_QUEUE_DEPTH),$(addprefix $(SEEDS_DIR)/units/,$(E3_UNITS)))
SEEDS_SOURCES = $(shell python3 -c 'import json; d = json.load(open("$(RATE_DESIGN)")); \
  units = "$(E3_UNITS)".split() if "$(RATE_QUEUE_DEPTH)" else []; \
  files = [f for f in d["files"] if f.split("/")[-1] not in units] + "$(SEEDS_UNITS)".split(); \
  print(" ".join(files + ["sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))')
SEEDS_DEFINES = $(shell python3 -c 'import json; d = json.load(open("$(RATE_DESIGN)")); \
  print(" ".join("-D" + x for x in d["bench"].get("defines", [])))')

.PHONY: rate-seeds
rate-seeds: $(if $(or $(filter funchal_tre_e3,$(LEVEL)),$(RATE_QUEUE_DEPTH)),e3-rtl)
	rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)
	$(if $(RATE_QUEUE_DEPTH),mkdir -p $(SEEDS_DIR)/units && for unit in $(E3_UNITS); do \
	  sed 's/parameter int QUEUE_DEPTH = 32/parameter int QUEUE_DEPTH = $(RATE_QUEUE_DEPTH)/' \
	    $(E3_RTL_DIR)/$$unit > $(SEEDS_DIR)/units/$$unit; \
	  grep -q 'QUEUE_DEPTH = $(RATE_QUEUE_DEPTH)$$' $(SEEDS_DIR)/units/$$unit || exit 1; done)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY $(SEEDS_DEFINES) -Itb -j 4 --Mdir $(SEEDS_DIR)/obj \
	  --top-module funchal_tre_tb -o bench sim/icg_asap7.sv $(SEEDS_SOURCES) > $(SEEDS_DIR)/build.log 2>&1 \
	  || { tail $(SEEDS_DIR)/build.log; exit 1; }
	printf '%s\n' $(RATE_SEEDS) | xargs -P $(RATE_JOBS) -I SEED sh -c \
	  '$(SEEDS_DIR)/obj/bench +test=workload +seed=SEED > $(SEEDS_DIR)/seedSEED.log 2>&1'
	set -o pipefail; python3 scripts/rate_seeds.py \
	  $(addprefix $(SEEDS_DIR)/seed,$(addsuffix .log,$(RATE_SEEDS))) | tee $(SEEDS_DIR)/summary.txt
	! python3 scripts/rate_seeds.py tests/cases/rate_seeds_cut.log > /dev/null 2>&1

# both revisions and the 1 GHz grade from the frozen RTL to GDS, their views, the sign-off
# command on each, one run at a time, and the project's own checks on each final netlist and
# layout and on the base layout at the eco budgets; every step runs, and any failure fails
FINAL_NETLIST = $(FLOW_DIR)/final.v
ECO_NETLIST = $(FLOW_DIR)/eco/funchal_tre.v

$(FINAL_NETLIST): $(FLOW_DIR)/final.odb flow/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ $(LAYOUT) flow/write_netlist.tcl > $@.log 2>&1

signoff: final eco eco-equivalence metal metal-synth metal-equivalence views $(FINAL_NETLIST) $(ECO_NETLIST) \
  $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/congestion.png grade-build e3-build
	status=0; \
	signoff run $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) -D variant=base $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/base || status=1; \
	signoff run $(BLOCK_CONFIG) -j $(SIGNOFF_JOBS) -D variant=eco $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/eco || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/metal || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/1ghz || status=1; \
	signoff run $(E3_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/e3 || status=1; \
	$(MAKE) --no-print-directory eco-budgets || status=1; \
	$(MAKE) --no-print-directory eco-pins || status=1; \
	$(MAKE) --no-print-directory eco-clocks || status=1; \
	$(MAKE) --no-print-directory eco-wires || status=1; \
	$(MAKE) --no-print-directory metal-diff || status=1; \
	$(MAKE) --no-print-directory metal-wires || status=1; \
	$(MAKE) --no-print-directory metal-cases || status=1; \
	$(MAKE) --no-print-directory metal-cases METAL_CASES_NETLIST=$(METAL_DIR)/$(TOP).v METAL_CASES_GATE=pass || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory spares SPARES_DEF=$(ECO_DIR)/$(TOP).def SPARES_NETLIST=$(ECO_NETLIST) || status=1; \
	$(MAKE) --no-print-directory spares SPARES_DEF=$(METAL_DIR)/$(TOP).def SPARES_NETLIST=$(METAL_DIR)/$(TOP).v \
	  SPARES_USED=$(METAL_DIR)/changes.txt || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory route-overflow || status=1; \
	$(MAKE) --no-print-directory final-equivalence equivalence-selftest || status=1; \
	$(MAKE) --no-print-directory gate-checks vt-share GATE_NETLIST=$(FINAL_NETLIST) VT_NETLIST=$(FINAL_NETLIST) \
	  GATE_DIR=$(BUILD)/gate/base || status=1; \
	$(MAKE) --no-print-directory gate-checks vt-share GATE_NETLIST=$(ECO_NETLIST) VT_NETLIST=$(ECO_NETLIST) \
	  GATE_DIR=$(BUILD)/gate/eco || status=1; \
	$(MAKE) --no-print-directory gate-checks vt-share GATE_NETLIST=$(METAL_DIR)/$(TOP).v VT_NETLIST=$(METAL_DIR)/$(TOP).v \
	  GATE_DIR=$(BUILD)/gate/metal || status=1; \
	$(MAKE) --no-print-directory SPEED_GRADE=1ghz grade-checks || status=1; \
	$(MAKE) --no-print-directory LEVEL=funchal_tre_e3 e3-checks || status=1; \
	exit $$status

# the grade's layout, netlists and views, built ahead of the first sign-off run
.PHONY: grade-build grade-checks
grade-build:
	$(MAKE) --no-print-directory SPEED_GRADE=1ghz final $(GRADE_FLOW_DIR)/final.v equivalence final-equivalence views \
	  $(GRADE_FLOW_DIR)/floorplan.def $(GRADE_FLOW_DIR)/congestion.png

# the derivative's layout, netlists and views, built ahead of the first sign-off run
.PHONY: e3-build e3-checks
e3-build:
	$(MAKE) --no-print-directory LEVEL=funchal_tre_e3 final build/flow_e3/final.v equivalence final-equivalence views \
	  build/flow_e3/floorplan.def build/flow_e3/congestion.png

# the derivative's own checks, run with LEVEL=funchal_tre_e3
e3-checks:
	status=0; \
	$(MAKE) --no-print-directory route-overflow || status=1; \
	$(MAKE) --no-print-directory ci-floorplan-check || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory gate-checks vt-share GATE_NETLIST=$(FINAL_NETLIST) VT_NETLIST=$(FINAL_NETLIST) \
	  GATE_DIR=$(BUILD)/gate/e3 || status=1; \
	exit $$status

# the grade's own checks, run with SPEED_GRADE=1ghz
grade-checks:
	status=0; \
	$(MAKE) --no-print-directory route-overflow || status=1; \
	$(MAKE) --no-print-directory ci-floorplan-check || status=1; \
	$(MAKE) --no-print-directory views-check || status=1; \
	$(MAKE) --no-print-directory spares || status=1; \
	$(MAKE) --no-print-directory gate-checks vt-share GATE_NETLIST=$(FINAL_NETLIST) VT_NETLIST=$(FINAL_NETLIST) \
	  GATE_DIR=$(BUILD)/gate/1ghz || status=1; \
	exit $$status

# gate-level checks of the layout's netlist: scan shift through every chain, and no
# unknown control output after reset; each is also run on a damaged copy, which must fail
GATE_NETLIST ?= $(FLOW_DIR)/place.v
GATE_DIR ?= $(BUILD)/gate

.PHONY: gate-checks scan-shift reset-x gate-selftest
gate-checks: scan-shift reset-x gate-selftest

scan-shift: $(GATE_NETLIST)
	python3 scripts/gate_bench.py --top $(TOP) --mode shift --netlist $(GATE_NETLIST) --out $(GATE_DIR)/shift
	$(call GATE_SIMULATION,$(GATE_DIR)/shift/files.f,scan_shift_tb) > $(GATE_DIR)/shift/run.log 2>&1 || { tail -20 $(GATE_DIR)/shift/run.log; exit 1; }
	@grep "scan shift:" $(GATE_DIR)/shift/run.log

reset-x: $(GATE_NETLIST)
	python3 scripts/gate_bench.py --top $(TOP) --mode reset --netlist $(GATE_NETLIST) --out $(GATE_DIR)/reset
	$(call GATE_SIMULATION,$(GATE_DIR)/reset/files.f,reset_x_tb) > $(GATE_DIR)/reset/run.log 2>&1 || { tail -20 $(GATE_DIR)/reset/run.log; exit 1; }
	@grep "reset:" $(GATE_DIR)/reset/run.log

gate-selftest: $(GATE_NETLIST)
	python3 scripts/gate_bench.py --top $(TOP) --mode shift --netlist $(GATE_NETLIST) --out $(GATE_DIR)/shift-damaged --damage tests/cases/scan_flop_in_capture.damage
	! $(call GATE_SIMULATION,$(GATE_DIR)/shift-damaged/files.f,scan_shift_tb) > $(GATE_DIR)/shift-damaged/run.log 2>&1
	python3 scripts/gate_bench.py --top $(TOP) --mode reset --netlist $(GATE_NETLIST) --out $(GATE_DIR)/reset-damaged --damage tests/cases/reset_never_asserted.damage
	! $(call GATE_SIMULATION,$(GATE_DIR)/reset-damaged/files.f,reset_x_tb) > $(GATE_DIR)/reset-damaged/run.log 2>&1
	@echo "gate checks fail on both damaged netlists, as they must"

# the testbench's runs in the four-state simulator, besides the sign-off command's runs
BENCH_RUNS = $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(BUILD)/tb
	python3 -c 'import json, os; d = json.load(open("design.json")); \
	  cells = os.path.expandvars("$$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"); \
	  print("\n".join(["-v " + cells] + d["files"] + ["sim/fakeram7_256x256.sv", "sim/fakeregfile_64x64.sv"] + d["bench"]["files"]))' \
	  > $(BUILD)/tb/sim.f
	for run in $(BENCH_RUNS); do \
	  $(call RTL_SIMULATION,$(BUILD)/tb/sim.f,funchal_tre_tb,$$(echo $$run | tr , ' ')) > $(BUILD)/tb/$$run.log 2>&1; \
	  tail -1 $(BUILD)/tb/$$run.log | grep -q "BENCH PASS" || { echo "fail: $$run"; exit 1; }; \
	  echo "pass: $$run"; \
	done

# cells of the synthesized netlist by unit
SYNTH_NETLIST ?= $(FLOW_DIR)/synth/$(TOP).v

.PHONY: synth-breakdown
synth-breakdown:
	python3 scripts/synth_breakdown.py $(SYNTH_NETLIST)
	! python3 scripts/synth_breakdown.py tests/cases/synth_breakdown_bad.v > /dev/null 2>&1

# the SLVT share of the layout's cells, which sign-off does not measure
VT_NETLIST ?= $(FLOW_DIR)/place.v

.PHONY: vt-share
vt-share: $(VT_NETLIST)
	python3 scripts/check_vt_share.py $(VT_NETLIST)
	! python3 scripts/check_vt_share.py tests/cases/vt_share_bad.v > /dev/null
