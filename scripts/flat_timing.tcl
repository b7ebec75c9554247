set figure flat_timing
source [file join [file dirname [info script]] flat_timing_read.tcl]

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
    set worst [worst_slack -$delay]
    set total [total_negative_slack -$delay]
    if {![string is double -strict $worst] || ![string is double -strict $total]} {
        fail "no $check slack ('$worst', '$total')"
    }
    puts [format "FIGURE flat %s %s %s wns_ps %.1f tns_ps %.1f" $mode $corner $check $worst $total]
    if {$worst < 0} {
        incr missed
    }
}

report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

if {$missed > 0} {
    puts "FAIL flat_timing: $mode at $corner misses setup or hold"
    exit 1
}
puts "PASS flat_timing: $mode at $corner"
