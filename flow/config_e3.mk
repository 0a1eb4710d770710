# the three-engine derivative: settings that differ from the block's, read over flow/config.mk
export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_BUILD ?= $(PROJECT_DIR)/build/flow_e3
include $(PROJECT_DIR)/flow/config.mk

export DESIGN_NAME = funchal_tre_e3
export DESIGN_NICKNAME = funchal_tre_e3

# synthesis
export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/funchal_tre_e3.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
# the derivative takes the tighter of the block's two budget sets, which are the eco's
export PORT_BUDGETS = eco

# floorplan
# the frozen outline, derived from the first routed derivative in the derivative's "Frozen
# outline" section: 50% utilization after routing at 2.5:1
export CORE_SIZE = 384.264 153.900
export FLOORPLAN_ENGINES = 3
# the band lies west of the centre and leaves about 19 um to the west edge, so the west
# pins sit below it, around the middle of the south strip
export WEST_PINS_BELOW_BAND = 1
# Cells are kept 2.7 um off the context tables' sides and bottom, where the wires from the
# channel mouth turn around the table. Global routing then left one edge one track short
# instead of two (run r14).
export CONTEXT_TABLE_HALO = 2.7
# With deeper engine queues in the south strip, engine 2's logic also filled the corner east of
# its east bank up to the north edge, and its wires to the channel crossed the bank in the
# 1 um row above it, where global routing ran two edges short. No cell is placed within
# 30 um east of the band's end and 40 um of the north edge (run r15).
export EAST_BANK_KEEPOUT = 30 40

# spare cells
# Each spare flop's clock pin goes on clk and so onto an ungated leaf of the tree, so that a
# later metal change can take a register without touching the tree. Its data, scan input and
# scan enable stay tied, and it stays off the scan chains: a spare taken later then leaves the
# chains and their test patterns as they are, and an unused spare holds a tied value with an
# open output, which scan could not test anyway.
export SPARE_FLOP_CLOCK = leaf

# placement
# The band lies west of the centre, so engines 0 and 1, the distributor and the register file
# crowd the west half of the south strip, and at the block's 62% target the placer packed
# engine 1's logic and the queues at the centre. A lower target spreads them into the empty
# east: the routed setup slack went from +21.9 to +43.3 ps, while global routing stayed one
# track short on two edges beside a context table (run r14).
export PLACE_DENSITY = 0.56
