source $::env(PROJECT_ROOT)/tools/power_test.tcl
source $::env(ENGINE_FLOW_DIR)/global_route.tcl
# hold mended at global route only where it misses the margin; the ends
# that meet it narrowly were padded after the tree
source $::env(PROJECT_ROOT)/tools/hold_missed_only.tcl
