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
# the first pass takes its outline from the utilization target and aspect ratio
export CORE_SIZE =
export FLOORPLAN_ENGINES = 3
# the band lies west of the centre and leaves about 19 um to the west edge, so the west
# pins sit below it, around the middle of the south strip
export WEST_PINS_BELOW_BAND = 1
