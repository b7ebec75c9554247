# chains stitched by location, then scan_en given a balanced buffer tree
source $::env(COMMON_FLOW)/scan_stitch.tcl
source $::env(COMMON_FLOW)/enable_tree.tcl
