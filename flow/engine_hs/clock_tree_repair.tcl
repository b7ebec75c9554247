# release 1.0's tree balancing and timing repair, with the chains reordered
# on the balanced tree just ahead of the repair, then the drivers sized
rename repair_timing_helper repair_timing_after_reorder
proc repair_timing_helper {args} {
    source $::env(COMMON_FLOW)/scan_reorder.tcl
    repair_timing_after_reorder {*}$args
}
source $::env(ENGINE_FLOW_DIR)/clock_tree_repair.tcl
source $::env(ENGINE_HS_FLOW)/size_drivers.tcl
