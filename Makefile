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
