# release 1.6 engine: release 1.3's floorplan, grid, tree and settings
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
include $(PROJECT_ROOT)/flow/engine_hs/config.mk

export DESIGN_NICKNAME = engine_hst
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine_hst/synth.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/engine_hst_flow.sdc

# hold at the weight port
# Release 1.3's ECO judged hold on the layout tool's extraction, which reads
# the far end of the clock trunk early, and it held the nets that the weight
# port's hold buffers need (runs/engine_sp-02.rst). engine_hst-01 missed
# hold at FF by 1.6 ps on those ends. The ECO now judges on the open
# extractor's wires, the nets into register data pins stay free, and hold
# is repaired to 10 ps for the flat reference, as in release 1.5
# (runs/engine_st-01.rst).
export ECO_EXTRACTION = rcx
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/engine_sp/global_route.tcl
export HOLD_SLACK_MARGIN = 10
