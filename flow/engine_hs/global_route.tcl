source $::env(PROJECT_ROOT)/tools/power_test.tcl
source $::env(ENGINE_FLOW_DIR)/global_route.tcl
# hold mended at global route only where it misses the margin; the ends
# that meet it narrowly were padded after the tree
source $::env(PROJECT_ROOT)/tools/hold_missed_only.tcl

# critical nets held in the post-route ECO
# The ECO's design repair judges edges and lengths on the routed wires and
# buffers the nets among the blocks again. On ro_ready[0]'s path across the
# top it cut a net that global routing had cured already with a long-wire
# buffer and three slew buffers, and took the path from +91 to -46 ps at
# SS. In the ECO, which alone sets ECO_DATABASE, every net on a path with
# less than 150 ps of setup slack keeps the wires and buffers that global
# routing gave it. The net into each path's end stays free for the hold
# buffers.
if {[info exists ::env(ECO_DATABASE)]} {
    set held_nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 150] {
        set points [get_property $path_end points]
        set end_net [get_nets -quiet -of_objects [get_property [lindex $points end] pin]]
        foreach point $points {
            set pin [get_property $point pin]
            if {[llength [get_pins -quiet [get_full_name $pin]]] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq $end_net || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                continue
            }
            dict set held_nets [get_full_name $net] $net
        }
    }
    if {[dict size $held_nets]} {
        set_dont_touch [dict values $held_nets]
    }
    utl::info FLW 981 "[dict size $held_nets] nets on paths with less than 150 ps of setup slack held in the ECO"
}
