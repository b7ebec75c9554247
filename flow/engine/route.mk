# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route.tcl
