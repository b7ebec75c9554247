# placement
export PLACE_DENSITY = 0.62

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(COMMON_FLOW)/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_STRIPE_HEIGHT = 4.32
export SCAN_BUFFER = BUFx2_ASAP7_75t_R

# spare cells, after global placement and ahead of legalization
export PRE_DETAIL_PLACE_TCL = $(COMMON_FLOW)/spare_cells.tcl
export SPARE_GROUPS = 15
export SPARE_CELLS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R \
	AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
