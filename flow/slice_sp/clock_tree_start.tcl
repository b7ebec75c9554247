source $::env(PROJECT_ROOT)/tools/power_test.tcl
source $::env(SLICE_FLOW)/clock_tree_start.tcl
