THREADS ?= 8

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout
# the OpenROAD flow scripts run on the layout tool, which takes OpenROAD's commands.
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS)

# equivalence
EQUIVALENCE_REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck --threads $(THREADS) --config

# simulation
SIMULATOR = poppy sim
EQUIVALENCE_CHECK = tools/equivalence.sh
