# release 1.3 engine: release 1.2's engine at a 0.833 ns clock on release
# 1.3's slices, with the settings below in place of 1.2's
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
# set outright, since the project's make exports release 1.0's slice views
SLICE_LEF = $(PROJECT_ROOT)/build/slice_hs/lgu_slice.lef
export SLICE_LIB_SLOW = $(PROJECT_ROOT)/build/slice_hs/lgu_slice_slow.lib
SLICE_LIB_FAST = $(PROJECT_ROOT)/build/slice_hs/lgu_slice_fast.lib
SLICE_GDS = $(PROJECT_ROOT)/build/slice_hs/final.gds
include $(PROJECT_ROOT)/flow/engine/config.mk
export ENGINE_HS_FLOW = $(PROJECT_ROOT)/flow/engine_hs
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export DESIGN_NICKNAME = engine_hs
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine_hs/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/engine_hs_flow.sdc

# The repair may drive a scan enable with a clock inverter, which the
# stitch does not follow through the enable's tree, so data nets get none.
override DONT_USE_CELLS += CKINVDC*
export DONT_USE_CELLS

# power priced on a bench run of the ports, from placement on
export POWER_TEST_VCD = $(PROJECT_ROOT)/build/lp/power_test/engine_ports.vcd
export POWER_TEST_SCOPE = lgu_tb/dut
export PRE_GLOBAL_PLACE_TCL = $(ENGINE_HS_FLOW)/stage_start.tcl
export PRE_RESIZE_TCL = $(ENGINE_HS_FLOW)/stage_start.tcl

# scan_en on a balanced tree after the stitch
# BUFx8 into fourteen enables gives edges of about 60 ps at SS, just over
# the edge at which the repair after global routing buffers a net again,
# which it then does on a few of them.
export POST_GLOBAL_PLACE_TCL = $(ENGINE_HS_FLOW)/global_place_end.tcl
export ENABLE_TREE_BUFFER = BUFx8_ASAP7_75t_R
export ENABLE_TREE_FANOUT = 14
export ENABLE_TREE_REACH = 30

# clock tree, then the chains reordered on it ahead of timing repair
export PRE_CTS_TCL = $(ENGINE_HS_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(ENGINE_HS_FLOW)/clock_tree_repair.tcl
export SCAN_MIN_LENGTH = 285
export SCAN_MAX_LENGTH = 1162

# design repair with a quarter of each slew limit in hand
# Edges sharpened at placement leave the repair after global routing fewer
# nets to buffer against switching neighbours.
export SLEW_MARGIN = 25

# drivers sized on a trial route at the end of the tree stage, which does
# not see the routing stage's layer settings
export DRIVER_EDGE_PS = 50
export DRIVER_SIZING_ROUNDS = 2
export DRIVER_SIZING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export DRIVER_SIZING_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# repair margins in ps
# The weight and activation ports meet their 333 and 383 ps shares with
# only a few ps to spare once the tree is built, so the repair keeps 10 ps
# in hand at the top for the views and the extraction of sign-off.
export SETUP_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_HS_FLOW)/global_route.tcl
