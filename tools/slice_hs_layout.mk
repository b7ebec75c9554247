# release 1.3 slice: options of the layout tool's tree builder
# Included by flow/slice_hs/config.mk. -load_ratio 1.0 aims the tree at the
# registers' own slew rather than at 0.6 of it: leaves reach about 62 ps at
# the register pins, where the registers' clock power does not change
# between 20 and 80 ps, and the tree needs fewer and smaller buffers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones -load_ratio 1.0
