export PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export SLICE_FLOW = $(PROJECT_ROOT)/flow/slice
export COMMON_FLOW = $(PROJECT_ROOT)/flow/common

export DESIGN_NAME = lgu_slice
export DESIGN_NICKNAME = slice
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_ROOT)/build/platform/asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/slice/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/slice_flow.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# corners
# The register file has a typical view only, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
export SLICE_UTILIZATION = 0.52
export SLICE_CHANNEL_WIDTH = 16.4
export SLICE_MIN_ROW_LENGTH = 14.5
export CORE_MARGIN = 1.08
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export MACRO_GAP = 0.216
export PRE_FLOORPLAN_TCL = $(SLICE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(SLICE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW)/macros.tcl
export POST_TAPCELL_TCL = $(SLICE_FLOW)/check_taps.tcl
export PDN_TCL = $(SLICE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW)/store_vias.tcl
export PDN_M5_WIDTH = 0.216
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 0.3

include $(SLICE_FLOW)/place.mk
include $(SLICE_FLOW)/cts.mk
include $(SLICE_FLOW)/route.mk
