THREADS ?= 8

# synthesis
SYNTHESIS = gatesyn tools/synth.tcl

# layout
# the OpenROAD flow scripts run on the layout tool, which takes OpenROAD's commands.
LAYOUT_EXE := $(shell command -v laypnr)
LAYOUT = $(LAYOUT_EXE) -exit -no_splash -threads $(THREADS)

# clock tree
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. The bound
# keeps the port registers near the mean arrival, and -max_slew (SS) leaves the clock pins
# under 60 ps at the typical corner.
LAYOUT_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 70

# routed timing
# a hook after detailed routing repairs timing on extracted wires and routes again
LAYOUT_POST_ROUTE = $(CURDIR)/tools/post_route.tcl

FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
  POST_DETAIL_ROUTE_TCL=$(LAYOUT_POST_ROUTE)

# equivalence
EQUIVALENCE_REFERENCE = gatesyn ref
EQUIVALENCE = eqcheck --threads $(THREADS) --config

# simulation
SIMULATOR = poppy sim
EQUIVALENCE_CHECK = tools/equivalence.sh
