# release 1.5 engine: release 1.4's floorplan, grid, tree and settings
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/engine_sp/config.mk

export DESIGN_NICKNAME = engine_st
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine_st/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine_st_flow.sdc

# Hold is repaired to 10 ps in place of 5. Flat timing counts the weight
# port's input delay from the clock's mean arrival over the slices'
# registers too, which lies about 4 ps later at FF than the top's own. The
# ends into the weight buffer, clocked late at the far end of the west
# branch, kept 3.9 ps at the top and none flat (runs/engine_st-01.rst).
export HOLD_SLACK_MARGIN = 10
