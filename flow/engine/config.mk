export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export ENGINE_FLOW_DIR := $(PROJECT_ROOT)/flow/engine

export DESIGN_NAME = lgu_engine
export DESIGN_NICKNAME = engine
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/engine_flow.sdc

# hardened slice
SLICE_LEF ?= $(PROJECT_ROOT)/build/slice/lgu_slice.lef
export SLICE_LIB_SLOW ?= $(PROJECT_ROOT)/build/slice/lgu_slice_slow.lib
SLICE_LIB_FAST ?= $(PROJECT_ROOT)/build/slice/lgu_slice_fast.lib
SLICE_GDS ?= $(PROJECT_ROOT)/build/slice/final.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# libraries and corners
# Setup is repaired at SS and hold at SS and FF, each with the slice's own
# view of the corner.
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# floorplan
ENGINE_OUTLINE := $(shell tclsh $(ENGINE_FLOW_DIR)/outline.tcl $(SLICE_LEF))
export DIE_AREA = $(ENGINE_OUTLINE)
export CORE_AREA = $(ENGINE_OUTLINE)
export FOOTPRINT_TCL = $(ENGINE_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ENGINE_FLOW_DIR)/slices.tcl
export MACRO_PLACE_HALO = 5 1
export TAPCELL_TCL = $(ENGINE_FLOW_DIR)/tapcell.tcl
export POST_TAPCELL_TCL = $(ENGINE_FLOW_DIR)/regions.tcl
export PDN_TCL = $(ENGINE_FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE = *_sync.first_stage* *_sync.data_out*

# routing layers
# Over the slices only M7 is free, because the abstract blocks M1 to M6.
# Clock nets above the leaves keep to M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# scan chains 32 to 38 on clk and 39 on hclk, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export SCAN_DOMAINS = clk 32 7 hclk 39 1
export SCAN_STRIPE_HEIGHT = 4.32
export SCAN_BUFFER = BUFx2_ASAP7_75t_R

# spare cells, after global placement and ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/common/spare_cells.tcl
export SPARE_GROUPS = 48
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
	AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R

include $(ENGINE_FLOW_DIR)/cts.mk
include $(ENGINE_FLOW_DIR)/route.mk

# final report
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW_DIR)/layer_rc.tcl
