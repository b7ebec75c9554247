# release 1.4 slice: the store on two single-port banks, laid out from
# release 1.2's settings, with the settings below in place of 1.2's
include $(dir $(lastword $(MAKEFILE_LIST)))../slice/config.mk
export SLICE_SP_FLOW = $(PROJECT_ROOT)/flow/slice_sp

export DESIGN_NICKNAME = slice_sp
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/slice_sp/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/slice_sp_flow.sdc

# macro views
# The Liberty is the derivative's copy without internal power, which both
# corners read, as the macro has a typical view only.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PROJECT_ROOT)/build/sp/lib/fakeram7_64x256.lib

# floorplan
# The core is fixed at the RTL freeze. It was sized from the trial netlist
# at 52% of cells and macros and kept square, so that the engine stays 2:1:
# a die of 100.116 x 100.170 um with 1.08 um margins. The floorplan stops
# when the netlist fills it outside 51 to 53%, or when the channel is
# narrower than the banks' pin escape and store logic need.
export SLICE_CORE_WIDTH = 97.956
export SLICE_CORE_HEIGHT = 98.010
export PRE_FLOORPLAN_TCL = $(SLICE_SP_FLOW)/floorplan.tcl
export SLICE_UTILIZATION_MIN = 0.51
export SLICE_UTILIZATION_MAX = 0.53
export SLICE_CHANNEL_WIDTH = 23.0
export MACRO_PLACEMENT_TCL = $(SLICE_SP_FLOW)/macros.tcl
export PDN_TCL = $(SLICE_SP_FLOW)/pdn.tcl

# The repair may drive a scan enable with a clock inverter, which the
# stitch does not follow through the enable's tree, so data nets get none.
# Clock gates stop at the x4 size.
override DONT_USE_CELLS += CKINVDC* ICGx5* ICGx6p67DC* ICGx8DC* ICGx5p33DC* ICGx4DC*
export DONT_USE_CELLS

# power priced on a bench run of the ports, from placement on
export POWER_TEST_VCD = $(PROJECT_ROOT)/build/lp/power_test/slice_ports.vcd
export POWER_TEST_SCOPE = lgu_tb/dut/u_slice0
export PRE_GLOBAL_PLACE_TCL = $(SLICE_SP_FLOW)/stage_start.tcl
export PRE_RESIZE_TCL = $(SLICE_SP_FLOW)/stage_start.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_SP_FLOW)/global_place_end.tcl

# clock tree, then the chains reordered on it ahead of timing repair
export PRE_CTS_TCL = $(SLICE_SP_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(SLICE_SP_FLOW)/clock_tree_repair.tcl
export STORE_CLOCK_LEVELS = 3
export STORE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
include $(PROJECT_ROOT)/tools/slice_sp_layout.mk
export SCAN_MIN_LENGTH = 658
export SCAN_MAX_LENGTH = 658

# repair margins in ps
# The slice loses up to 14 ps of setup and a few ps of hold to the top's
# clock in flat timing, so its repair and power recovery keep that in hand.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 8

# global routing and its repair
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_SP_FLOW)/global_route_start.tcl
