# placement
export PLACE_DENSITY = 0.62

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_STRIPE_HEIGHT = 4.32
export SCAN_BUFFER = BUFx2_ASAP7_75t_R
