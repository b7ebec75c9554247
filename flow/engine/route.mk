# routing on M2 to M7, M1 for pin access
# Over the slices only M7 is free, because the abstract blocks M1 to M6.
# Clock nets above the leaves keep to M6 and M7.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route.tcl
