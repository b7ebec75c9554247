# routing
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/global_route.tcl

# buffer for a port that the post-route ECO finds bare
export PORT_BUFFER = BUFx2_ASAP7_75t_R
