source $::env(PROJECT_ROOT)/tools/power_test.tcl
source $::env(ENGINE_FLOW_DIR)/global_route.tcl
# hold mended at global route only where it misses the margin; the ends
# that meet it narrowly were padded after the tree
source $::env(PROJECT_ROOT)/tools/hold_missed_only.tcl

# critical nets held in the post-route ECO
# As in release 1.3, every net on a path with less than 150 ps of setup
# slack keeps the wires and buffers that global routing gave it. A net that
# drives a register's data pin stays free for the hold buffers, also where
# it feeds another end's earlier hold buffer and so lies inside that path.
# Held, such a net left the ECO no place for a buffer on the weight port's
# ends into the weight buffer, which stayed below the hold margin.
if {[info exists ::env(ECO_DATABASE)]} {
    set free_nets [dict create]
    foreach pin [all_registers -data_pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set free_nets [get_full_name $net] 1
        }
    }
    set held_nets [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 150] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[llength [get_pins -quiet [get_full_name $pin]]] == 0} {
                continue
            }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [dict exists $free_nets [get_full_name $net]]
                    || [[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
                continue
            }
            dict set held_nets [get_full_name $net] $net
        }
    }
    if {[dict size $held_nets]} {
        set_dont_touch [dict values $held_nets]
    }
    utl::info FLW 981 "[dict size $held_nets] nets on paths with less than 150 ps of setup slack held in the ECO,\
        [dict size $free_nets] nets into register data pins left free"
}
