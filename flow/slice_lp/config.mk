# release 1.2 slice: release 1.0's floorplan, grid and tree on the same
# netlist, with the settings below in place of 1.0's
include $(dir $(lastword $(MAKEFILE_LIST)))../slice/config.mk
export SLICE_LP_FLOW = $(PROJECT_ROOT)/flow/slice_lp

export DESIGN_NICKNAME = slice_lp
export SYNTH_NETLIST_FILES = $(PROJECT_ROOT)/build/slice_lp/synth.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/slice_lp_flow.sdc

# The repair may drive a scan enable with a clock inverter, which the
# stitch does not follow through the enable's tree, so data nets get none.
# Clock gates stop at the x4 size: a larger gate loads the tree with up to
# three times the clock pin and drives its 32 registers no faster than
# they need.
override DONT_USE_CELLS += CKINVDC* ICGx5* ICGx6p67DC* ICGx8DC* ICGx5p33DC* ICGx4DC*
export DONT_USE_CELLS

# power priced on a bench run of the ports, from placement on
export POWER_TEST_VCD = $(PROJECT_ROOT)/build/lp/power_test/slice_ports.vcd
export POWER_TEST_SCOPE = lgu_tb/dut/u_slice0
export PRE_GLOBAL_PLACE_TCL = $(SLICE_LP_FLOW)/stage_start.tcl
export PRE_RESIZE_TCL = $(SLICE_LP_FLOW)/stage_start.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_LP_FLOW)/global_place_end.tcl

# clock tree, then the chains reordered on it ahead of timing repair
export PRE_CTS_TCL = $(SLICE_LP_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(SLICE_LP_FLOW)/clock_tree_repair.tcl
export STORE_CLOCK_LEVELS = 3
# A BUFx6f drives the macro's two clock pins with an edge well inside the
# slew limit; 1.0's BUFx12f drew more clock power for no timing.
export STORE_CLOCK_BUFFER = BUFx6f_ASAP7_75t_R
include $(PROJECT_ROOT)/tools/slice_lp_layout.mk
export SCAN_MIN_LENGTH = 592
export SCAN_MAX_LENGTH = 592

# repair margins in ps
# The slice loses up to 14 ps of setup and a few ps of hold to the top's
# clock in flat timing, so its repair and power recovery keep that in hand.
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 8

# global routing and its repair
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_LP_FLOW)/global_route_start.tcl
