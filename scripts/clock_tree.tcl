set figure clock_tree
source [file join [file dirname [info script]] flat_timing_read.tcl]

set insertion_limit 600.0
set skew_limit 100.0

# sinks of the core clock: flops and the macros' clock pins
# Clock gates pass the clock on, so their pins are inner nodes of the tree.
set sinks {}
set macro_pins 0
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} {
        continue
    }
    if {$cell in $macro_cells} {
        incr macro_pins
    }
    lappend sinks $pin
}
if {[llength $sinks] == 0 || $macro_pins == 0} {
    fail "[llength $sinks] clock sinks with $macro_pins macro clock pins: the tree was not traced"
}

# late arrivals from the clk pin
set latest -1e9
set earliest 1e9
set latest_pin ""
set earliest_pin ""
foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
        fail "no arrival at [get_full_name $pin]"
    }
    if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
    }
}
set skew [expr {$latest - $earliest}]

puts "clock tree of $::env(FLAT_ENGINE_NETLIST) with $slice_copies x $::env(FLAT_SLICE_NETLIST), $mode at $corner"
puts "[llength $sinks] sinks of clk, $macro_pins of them macro clock pins"
puts [format "latest   %7.1f ps at %s" $latest $latest_pin]
puts [format "earliest %7.1f ps at %s" $earliest $earliest_pin]
puts [format "FIGURE clock %s insertion_ps %.1f skew_ps %.1f" $corner $latest $skew]
report_clock_latency -clock clk

set verdict PASS
if {$latest > $insertion_limit} {
    puts [format "insertion delay %.1f ps over the limit of %.0f ps" $latest $insertion_limit]
    set verdict FAIL
}
if {$skew > $skew_limit} {
    puts [format "skew %.1f ps over the limit of %.0f ps" $skew $skew_limit]
    set verdict FAIL
}
puts "$verdict clock_tree: $corner"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
