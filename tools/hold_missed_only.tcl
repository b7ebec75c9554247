# hold repair at global route only at ends that miss the hold margin
# The layout tool's repair otherwise also pads ends that meet the margin
# narrowly. After the tree that padding is done already, and on the store's
# write data it puts a hold buffer on most of the 512 pins for the few ends
# that miss. The flow's global-route stage calls repair_timing_helper; the
# post-route ECO sources the same hook and has no such procedure, so it is
# left as it is there.
if {[info commands repair_timing_helper] ne ""
        && [info commands repair_timing_helper_all_ends] eq ""} {
    rename repair_timing_helper repair_timing_helper_all_ends
    proc repair_timing_helper {args} {
        repair_timing_helper_all_ends {*}$args -hold_missed_only
    }
}
