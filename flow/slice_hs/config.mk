# release 1.3 slice: release 1.2's slice at a 0.833 ns clock, on release
# 1.0's die and core, with the settings below in place of 1.2's
include $(dir $(lastword $(MAKEFILE_LIST)))../slice/config.mk
export SLICE_HS_FLOW = $(PROJECT_ROOT)/flow/slice_hs

export DESIGN_NICKNAME = slice_hs
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/slice_hs/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/slice_hs_flow.sdc

# floorplan
# The die and core are release 1.0's and no longer follow the netlist's
# area, so that the locked outline holds. The cells must fill the core to
# 52% within one point.
export PRE_FLOORPLAN_TCL = $(SLICE_HS_FLOW)/floorplan.tcl
export SLICE_DIE_AREA = 0 0 84.996 85.050
export SLICE_CORE_AREA = 1.080 1.080 83.916 83.970
export SLICE_UTILIZATION_MIN = 0.51
export SLICE_UTILIZATION_MAX = 0.53

# The repair may drive a scan enable with a clock inverter, which the
# stitch does not follow through the enable's tree, so data nets get none.
# Clock gates stop at the x4 size.
override DONT_USE_CELLS += CKINVDC* ICGx5* ICGx6p67DC* ICGx8DC* ICGx5p33DC* ICGx4DC*
export DONT_USE_CELLS

# power priced on a bench run of the ports, from placement on
export POWER_TEST_VCD = $(PROJECT_ROOT)/build/lp/power_test/slice_ports.vcd
export POWER_TEST_SCOPE = lgu_tb/dut/u_slice0
export PRE_GLOBAL_PLACE_TCL = $(SLICE_HS_FLOW)/stage_start.tcl
export PRE_RESIZE_TCL = $(SLICE_HS_FLOW)/stage_start.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_HS_FLOW)/global_place_end.tcl

# clock tree, then the chains reordered on it ahead of timing repair
export PRE_CTS_TCL = $(SLICE_HS_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(SLICE_HS_FLOW)/clock_tree_repair.tcl
export STORE_CLOCK_LEVELS = 3
export STORE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
include $(PROJECT_ROOT)/tools/slice_hs_layout.mk
export SCAN_MIN_LENGTH = 592
export SCAN_MAX_LENGTH = 592

# repair margins in ps
# The slice loses up to 14 ps of setup and a few ps of hold to the top's
# clock in flat timing, so its repair keeps that in hand.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 8

# global routing and its repair
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_HS_FLOW)/global_route_start.tcl
