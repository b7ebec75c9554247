export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
ENGINE_FLOW_DIR := $(PROJECT_ROOT)/flow/engine

export DESIGN_NAME = lgu_engine
export DESIGN_NICKNAME = engine
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/engine/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/engine_flow.sdc

# hardened slice
SLICE_LEF ?= $(PROJECT_ROOT)/build/slice/lgu_slice.lef
SLICE_LIB_SLOW ?= $(PROJECT_ROOT)/build/slice/lgu_slice_slow.lib
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)

# libraries
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT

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
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# final report
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW_DIR)/layer_rc.tcl
