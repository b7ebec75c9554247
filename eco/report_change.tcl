# worst paths through the change, flat, on sign-off's parasitics
# One mode and one corner a session: setup at the slow corner and hold at
# the fast one, through the spare gates that the change uses and into its
# flops' data and scan inputs and the scan input after them.
set ::figure report_change
source [file join [file dirname [info script]] .. scripts flat_timing_read.tcl]

set used {}
set list [open $::env(ECO_CELLS)]
gets $list
while {[gets $list line] >= 0} {
    set cell [lindex [split $line \t] 0]
    if {[string match spare_* $cell]} {
        lappend used $cell
    }
}
close $list
if {[llength $used] == 0} {
    fail "no spare cell in $::env(ECO_CELLS)"
}
set cells [get_cells $used]
set gates [get_pins -of_objects [get_cells $used -filter "ref_name !~ SDF*"] -filter "direction == output"]
set flops [get_cells $used -filter "ref_name =~ SDF*"]
set inputs [get_pins -of_objects $flops -filter "lib_pin_name == D || lib_pin_name == SI"]
foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == QN"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "SI"} {
            lappend inputs $load
        }
    }
}
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set check [expr {$kind eq "max" ? "setup" : "hold"}]
set missed 0
foreach through [list $gates $inputs] what {{the spare gates} {the new flops' inputs}} {
    set paths [find_timing_paths -path_delay $kind -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
        fail "no $check path through $what"
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "PATH %s %s %s through %s: %.1f ps from %s to %s" $mode $corner $check $what $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -path_delay $kind -through $through -format full_clock_expanded -fields {slew cap fanout} -digits 1
    if {$slack < 0} {
        incr missed
    }
}
if {$missed > 0} {
    puts "FAIL report_change: $missed worst paths through the change miss"
    exit 1
}
puts "PASS report_change: $mode $corner"
