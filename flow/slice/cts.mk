# clock tree
# The tree is priced at M5's wire resistance, and the flow constraints are
# read again after it so that port budgets count from the built tree.
export PRE_CTS_TCL = $(SLICE_FLOW)/clock_tree_start.tcl
export POST_CTS_TCL = $(SLICE_FLOW)/clock_tree_repair.tcl
export CTS_WIRE_LAYER = M5
export STORE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# repair margins in ps
# Hold inside the slice reads a few ps better than in flat timing of the
# engine, so the slice keeps that much in hand.
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 8
