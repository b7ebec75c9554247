# release 1.4 slice: options of the layout tool's tree builder
# Included by flow/slice_sp/config.mk. -load_ratio 1.0 aims the tree at the
# registers' own slew rather than at 0.6 of it, as in release 1.2.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -no_gate_clones -load_ratio 1.0
