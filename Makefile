# Funchal-TRE build
#
# make test      the checks that CI runs on every landing
# make bench     the testbench on the RTL
# make model     the protocol models (not in CI)
# make signoff   every level from a clean checkout to GDS, then sign-off
# make views     hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)

SHELL := /bin/bash
.DEFAULT_GOAL := test

BUILD ?= build
SIGNOFF_CONFIG := signoff/funchal_tre.toml
SIGNOFF_JOBS ?= 8

-include tools/tools.mk
-include tools/gate.mk
-include flow/flow.mk
-include murphi/model.mk

.PHONY: test bench signoff-early signoff release

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

test: ci-function ci-flow ci-early ci-floorplan-check

.PHONY: ci-function
ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci-function

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/full

# gate-level checks of the layout's netlist: scan shift through every chain, and no
# unknown control output after reset; each is also run on a damaged copy, which must fail
GATE_NETLIST ?= $(BUILD)/flow/place.v
GATE_DIR := $(BUILD)/gate

.PHONY: gate-checks scan-shift reset-x gate-selftest
gate-checks: scan-shift reset-x gate-selftest

scan-shift:
	python3 scripts/gate_bench.py --mode shift --netlist $(GATE_NETLIST) --out $(GATE_DIR)/shift
	$(call GATE_SIMULATION,$(GATE_DIR)/shift/files.f,scan_shift_tb) > $(GATE_DIR)/shift/run.log 2>&1 || { tail -20 $(GATE_DIR)/shift/run.log; exit 1; }
	@grep "scan shift:" $(GATE_DIR)/shift/run.log

reset-x:
	python3 scripts/gate_bench.py --mode reset --netlist $(GATE_NETLIST) --out $(GATE_DIR)/reset
	$(call GATE_SIMULATION,$(GATE_DIR)/reset/files.f,reset_x_tb) > $(GATE_DIR)/reset/run.log 2>&1 || { tail -20 $(GATE_DIR)/reset/run.log; exit 1; }
	@grep "reset:" $(GATE_DIR)/reset/run.log

gate-selftest:
	python3 scripts/gate_bench.py --mode shift --netlist $(GATE_NETLIST) --out $(GATE_DIR)/shift-damaged --damage tests/cases/scan_flop_in_capture.damage
	! $(call GATE_SIMULATION,$(GATE_DIR)/shift-damaged/files.f,scan_shift_tb) > $(GATE_DIR)/shift-damaged/run.log 2>&1
	python3 scripts/gate_bench.py --mode reset --netlist $(GATE_NETLIST) --out $(GATE_DIR)/reset-damaged --damage tests/cases/reset_never_asserted.damage
	! $(call GATE_SIMULATION,$(GATE_DIR)/reset-damaged/files.f,reset_x_tb) > $(GATE_DIR)/reset-damaged/run.log 2>&1
	@echo "gate checks fail on both damaged netlists, as they must"
