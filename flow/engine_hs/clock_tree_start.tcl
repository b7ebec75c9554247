source $::env(PROJECT_ROOT)/tools/power_test.tcl
source $::env(ENGINE_FLOW_DIR)/clock_tree_start.tcl
