# clock tree
# The trunk, H-tree and column taps are placed by script, and the tree
# builder works only below the register roots. The flow constraints are
# read again after the tree so that port budgets count from it.
export PRE_CTS_TCL = $(ENGINE_FLOW_DIR)/clock_tree_start.tcl
export POST_CTS_TCL = $(ENGINE_FLOW_DIR)/clock_tree_repair.tcl
export CLOCK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export CLOCK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export CLOCK_TRUNK_STEP = 65
export CTS_WIRE_LAYER = M5
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)

# repair margins in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
