export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPEED_GRADE ?= 830mhz
ifeq ($(SPEED_GRADE),1ghz)
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow_1ghz
else
FLOW_BUILD ?= $(PROJECT_DIR)/build/flow
endif

export DESIGN_NAME = funchal_tre
export DESIGN_NICKNAME = funchal_tre
export PLATFORM = asap7
export FLOW_VARIANT ?= base
export WORK_HOME = $(FLOW_BUILD)/orfs

# synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/funchal_tre.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/funchal_tre_func.sdc
export FUNC_SDC = $(SDC_FILE)
export TEST_PINS = free
# the base layout is built against the eco port budgets, as the integration notes ask
# ("Port budgets"): the eco may add or move only 3,000 cells. The sign-off configuration
# sets PORT_BUDGETS to the revision's name in each mode, so it times the base layout at
# the base budgets and the eco layout at the eco budgets.
export PORT_BUDGETS ?= eco

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export CORE_UTILIZATION_TARGET = 50
export CORE_ASPECT = 2.5
export CORE_MARGIN_UM = 1.08
# the frozen outline, derived from the routed base design in the specification's
# "Frozen outline" section: 50% utilization after routing at 2.5:1
export CORE_SIZE = 439.074 175.770
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(PROJECT_DIR)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
# rows, and so the rails and their via stacks, end 2.7 um from a macro's side, to leave
# room for the wires from the SRAMs' dense M4 pins. Channel rows stay over 14 um long and
# so get taps.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/post_pdn.tcl

# spare cells
# One module a point of a centred square lattice, moved off the macros into the nearest rows,
# and more where a row lies farther than SPARE_REACH_UM from every module, so that every cell
# lies within 30 um of one (the specification's "Spare cells" section derives the sizes).
export SPARE_MODULE = INVx2:4 BUFx2:2 NAND2x1:4 NOR2x1:4 NAND3x1:2 NOR3x1:2 AND2x2:1 OR2x2:1 \
  AO21x1:2 OA21x2:1 AOI21x1:1 OAI21x1:1 XOR2x1:1 SDFHx1:1
export SPARE_TIE_PINS = 12
export SPARE_RUN_UM = 3.0
export SPARE_PITCH_UM = 44
export SPARE_REACH_UM = 25
export SPARE_SAMPLE_UM = 2

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/place_density.tcl
export ECO_BAND_DENSITY = 30
export CHANNEL_DENSITY ?= 50
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/post_global_place.tcl
export SCAN_CHAINS = 16
# Every chain's last flop also drives logic, so each scan output gets a buffer of its own,
# held from repair, rather than one that repair may or may not insert.
export SCAN_OUTPUT_BUFFER = BUFx4_ASAP7_75t_R
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_checks.tcl

# clock tree
# SRAM_CLOCK_LEAD is in ps at the fast corner: the SRAMs' 50 ps hold with its 10% derate
# and the 10 ps hold uncertainty, less the shortest clock-to-output of a register there.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/pre_cts.tcl
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_R
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/post_cts.tcl
# PORT_CLOCK_WINDOW (ps, slow corner) moves port registers that far or farther from the
# mean clock arrival to another net of their branch (flow/port_clock.tcl); unset, it is off
export PORT_CLOCK_WINDOW ?=
export SRAM_CLOCK_LEAD = 35
export SRAM_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
# Hold inside the block reads 4 to 6 ps worse in flat timing at the chip top than in the
# block alone, so hold is repaired to 7 ps here and again after routing. The chains are
# ordered by clock leaf after the tree (flow/scan_order.tcl), so most scan hops have no
# skew to cover.
export HOLD_SLACK_MARGIN = 7

# routing
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_layers.tcl
# No M6 reserve: the single-track overflows left at the end of global routing lay on M6 over
# the context tables of engines 2 and 3, where the supply via stacks leave 3 to 8 tracks in
# a gcell and no cell pin needs the reserve. Run r13 took the base from 9 tracks to 1 with
# setup unchanged, as run r12 had taken the 1 GHz grade from 20 to 3.
export M6_ADJUSTMENT = 0.0
# signal and clock nets on M2 to M7, the supplies alone on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
# PORT_ARRIVAL_WINDOW (ps, slow corner): after routing, branches whose port registers lie
# farther than this after the mean clock arrival are hung one buffer higher
# (flow/port_arrival.tcl). 22 ps keeps 8 ps for the difference between the flow's
# extraction and sign-off's.
export PORT_ARRIVAL_WINDOW = 22

# final
# the platform gives M8 and M9 no resistance, which stops the final report's drop analysis
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_rc.tcl

export SKIP_REPORT_METRICS = 1

# speed grade
ifeq ($(SPEED_GRADE),1ghz)
include $(PROJECT_DIR)/flow/config_1ghz.mk
endif
