# release 1.6 engine: release 1.3's floorplan, grid, tree and settings
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/engine_hs/config.mk

export DESIGN_NICKNAME = engine_hst
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine_hst/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine_hst_flow.sdc
