source [file join [file dirname [info script]] flat_timing_read.tcl]

# every loaded net must carry parasitics
# Unread AHB-Lite inputs and unused adder outputs drive nothing, and the
# extraction leaves their nets out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> unannotated listed]} {
    fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach name $listed {
    set driver [get_pins -quiet $name]
    if {[llength $driver] == 0} {
        set driver [get_ports -quiet $name]
    }
    if {[llength $driver] == 0} {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "parasitics: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded] > 0} {
    fail "loaded nets without parasitics: [lrange $loaded 0 9]"
}

# slack
puts "flat timing of $::env(FLAT_ENGINE_NETLIST) with $slice_copies x $::env(FLAT_SLICE_NETLIST)"
puts "parasitics $::env(FLAT_ENGINE_SPEF) and $::env(FLAT_SLICE_SPEF)"
set endpoints [llength [get_pins -hierarchical -filter "is_register_clock == 1"]]
if {$endpoints == 0} {
    fail "no register clock pin in the linked design"
}
set missed 0
foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    with_output_to_variable slack_report { report_worst_slack -$delay -digits 4 }
    if {![regexp {worst slack (?:max|min) (-?[0-9.]+)} $slack_report -> worst]} {
        fail "no $check slack in '$slack_report'"
    }
    set total [total_negative_slack -$delay]
    puts [format "FIGURE flat %s %s %s wns_ps %.1f tns_ps %.1f" $mode $corner $check $worst $total]
    if {$worst < 0} {
        incr missed
    }
}

report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

if {$missed > 0} {
    puts "FAIL flat_timing: $mode at $corner misses setup or hold"
    exit 1
}
puts "PASS flat_timing: $mode at $corner"
