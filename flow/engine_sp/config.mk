# release 1.4 engine: release 1.0's floorplan, grid and tree scaled to the
# single-port slice, with release 1.2's settings and hooks
export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# slice views
# Set outright, since the project's make exports release 1.0's slice views.
# SP_SLICE_DIR can name another folder with the same files.
SP_SLICE_DIR ?= $(PROJECT_ROOT)/build/slice_sp
SLICE_LEF = $(SP_SLICE_DIR)/lgu_slice.lef
export SLICE_LIB_SLOW = $(SP_SLICE_DIR)/lgu_slice_slow.lib
SLICE_LIB_FAST = $(SP_SLICE_DIR)/lgu_slice_fast.lib
SLICE_GDS = $(SP_SLICE_DIR)/final.gds
include $(PROJECT_ROOT)/flow/engine/config.mk
export ENGINE_SP_FLOW = $(PROJECT_ROOT)/flow/engine_sp
export ENGINE_LP_FLOW = $(PROJECT_ROOT)/flow/engine_lp
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export DESIGN_NICKNAME = engine_sp
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine_sp/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/engine_sp_flow.sdc

# floorplan
# The outline is fixed at the RTL freeze: release 1.0's geometry around a
# slice of 100.116 x 100.170 um, held at 2:1. The pin step stops when the
# slice's abstract has another size.
export ENGINE_SP_SLICE_SIZE = 100.116 100.170
export ENGINE_SP_DIE_SIZE = 465.480 232.740
export DIE_AREA = 0 0 $(ENGINE_SP_DIE_SIZE)
export CORE_AREA = $(DIE_AREA)
export FOOTPRINT_TCL = $(ENGINE_SP_FLOW)/pins.tcl

# The repair may drive a scan enable with a clock inverter, which the
# stitch does not follow through the enable's tree, so data nets get none.
override DONT_USE_CELLS += CKINVDC*
export DONT_USE_CELLS

# power priced on release 1.2's bench run of the ports, from placement on
export POWER_TEST_VCD = $(PROJECT_ROOT)/build/lp/power_test/engine_ports.vcd
export POWER_TEST_SCOPE = lgu_tb/dut
export PRE_GLOBAL_PLACE_TCL = $(ENGINE_LP_FLOW)/stage_start.tcl
export PRE_RESIZE_TCL = $(ENGINE_LP_FLOW)/stage_start.tcl

# scan_en on a balanced tree after the stitch
export POST_GLOBAL_PLACE_TCL = $(ENGINE_LP_FLOW)/global_place_end.tcl
export ENABLE_TREE_BUFFER = BUFx8_ASAP7_75t_R
export ENABLE_TREE_FANOUT = 14
export ENABLE_TREE_REACH = 30

# clock tree, then the chains reordered on it ahead of timing repair
# The trunk takes two hops of about 112 um from the corner buffer to the
# middle of the spine instead of four of 56 um. On the wide M6 and M7 wires
# a hop costs more in its buffer than in its wire, and the two buffers
# saved take about 30 ps off the slice pins' latency, which pays for the
# larger outline.
export CLOCK_TRUNK_STEP = 115
export PRE_CTS_TCL = $(ENGINE_SP_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(ENGINE_LP_FLOW)/clock_tree_repair.tcl
export SCAN_MIN_LENGTH = 285
export SCAN_MAX_LENGTH = 1162

# design repair with a quarter of each slew limit in hand
export SLEW_MARGIN = 25

# drivers sized on a trial route at the end of the tree stage
export DRIVER_EDGE_PS = 50
export DRIVER_SIZING_ROUNDS = 2
export DRIVER_SIZING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export DRIVER_SIZING_CLOCK_LAYERS = $(MIN_CLK_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# routing, with the nets of near-critical paths held in the post-route ECO
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_SP_FLOW)/global_route.tcl

# The post-route ECO judges its repair on the open extractor's wires, as
# sign-off reads them.
export ECO_EXTRACTION = rcx
