set figure flat_timing
source [file join [file dirname [info script]] flat_timing_read.tcl]

# slack
puts "flat timing of $::env(FLAT_ENGINE_NETLIST) with $slice_copies x $::env(FLAT_SLICE_NETLIST)"
puts "parasitics $::env(FLAT_ENGINE_SPEF) and $::env(FLAT_SLICE_SPEF)"
puts "constraints $sdc"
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

# where a path lies: the top, or one slice instance
proc scope_of {name} {
    if {[regexp {^(u_slice\d+)/} $name -> slice]} {
        return $slice
    }
    return top
}

proc is_port {pin} {
    return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0
        && [llength [get_pins -quiet [get_full_name $pin]]] == 0}]
}

# One path end, with its clocks from the text report and its stages from
# the path's points. The stage delay of a cell includes the net into it.
proc report_path_end {title delay path_end} {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set start [get_full_name $start_pin]
    set end [get_full_name $end_pin]
    set slack [get_property $path_end slack]
    if {[is_port $start_pin]} {
        set from [get_ports $start]
    } else {
        set from [get_cells -of_objects $start_pin]
    }
    with_output_to_variable text {
        report_checks -path_delay $delay -from $from -to $end_pin -digits 1
    }
    # A port with delays on two clocks gives one path per path group, and the
    # search's path is the worst of them.
    set reported ""
    foreach {line value} [regexp -all -inline -line {^\s*(-?[\d.]+)\s+slack} $text] {
        if {$reported eq "" || $value < $reported} {
            set reported $value
        }
    }
    if {$reported eq ""} {
        fail "no slack in the report of $title ($start to $end)"
    }
    if {abs($reported - $slack) > 0.1} {
        fail "report of $title gives $reported ps, the search $slack ps"
    }

    # clocks
    set clock_delays [regexp -all -inline -line {^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay} $text]
    set edges [regexp -all -inline -line {^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text]
    set launch ""
    if {[llength $edges] >= 2 && [llength $clock_delays] >= 2} {
        set launch [expr {[lindex $edges 1] + [lindex $clock_delays 1]}]
    }
    set clocks {}
    foreach {label pattern} {
        launch {clock network delay}
        capture {clock network delay}
        uncertainty {clock uncertainty}
        pessimism {clock reconvergence pessimism}
        library {library (?:setup|hold) time}
        external {(?:input|output) external delay}
        bound {max_delay|min_delay}
    } {
        set found [regexp -all -inline -line "^\\s*(-?\[\\d.\]+)\\s+-?\[\\d.\]+\\s+(?:\[\\^v\]\\s+)?(?:$pattern)" $text]
        set index [expr {$label eq "capture" ? 3 : 1}]
        if {[llength $found] > $index} {
            lappend clocks "$label [lindex $found $index]"
        }
    }

    # boundary crossings along the data path
    set points [get_property $path_end points]
    if {[llength $points] == 0} {
        fail "$title has no points"
    }
    set scopes {}
    set crossings {}
    set previous ""
    foreach point $points {
        set name [get_full_name [get_property $point pin]]
        set scope [scope_of $name]
        if {$previous ne "" && $scope ne [lindex $scopes end]} {
            lappend crossings "[lindex $scopes end] to $scope between $previous and $name"
        }
        lappend scopes $scope
        set previous $name
    }
    set places [lsort -unique $scopes]
    if {[llength $crossings] == 0} {
        set place "inside [lindex $places 0]"
    } else {
        set place "crosses [join $crossings {, }]"
    }

    puts ""
    puts [format "PATH %s: slack %.1f ps, %s" $title $slack $place]
    puts "  from $start"
    puts "  to   $end"
    puts [format "  arrival %.1f ps, required %.1f ps" [get_property $path_end arrival] [get_property $path_end required]]
    if {[llength $clocks] > 0} {
        puts "  [join $clocks {, }] (ps)"
    }
    puts [format "  %7s %8s %6s  %s" delay time slew stage]
    set time $launch
    set net_delay 0.0
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set slew [get_property $pin slew_$delay]
        if {![string is double -strict $slew]} {
            set slew 0.0
        }
        set driver [expr {[is_port $pin] ? [get_property $pin direction] eq "input"
            : [get_property $pin direction] eq "output"}]
        if {$driver && $time ne ""} {
            set name [get_full_name $pin]
            if {![is_port $pin]} {
                set cell [get_cells -of_objects $pin]
                set name "[get_full_name $cell] ([get_property $cell ref_name])"
            }
            puts [format "  %7.1f %8.1f %6.1f  %s" [expr {$arrival - $time}] $arrival $slew $name]
        } elseif {$point eq [lindex $points end]} {
            puts [format "  %7.1f %8.1f %6.1f  %s" [expr {$arrival - $time}] $arrival $slew [get_full_name $pin]]
        } elseif {$time eq ""} {
            puts [format "  %7s %8.1f %6.1f  %s" "" $arrival $slew [get_full_name $pin]]
        }
        if {$driver || $time eq ""} {
            set time $arrival
        }
    }
    with_output_to_variable full {
        report_checks -path_delay $delay -from $from -to $end_pin -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
    }
    append ::expanded "$title\n$full"
    return $place
}

set expanded ""

# worst paths of the corner's own check, over the whole engine and by place
# Clock gates are left out of all_registers, so their enable pins are
# added as endpoints by hand.
set check [dict get {slow setup fast hold} $corner]
set delay [dict get {setup max hold min} $check]
set starts [dict create top [all_inputs] slice {}]
foreach pin [all_registers -clock_pins] {
    dict lappend starts [expr {[scope_of [get_full_name $pin]] eq "top" ? "top" : "slice"}] $pin
}
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
set gate_pins [concat [get_pins -quiet -of_objects $gates -filter "lib_pin_name == ENA"] \
    [get_pins -quiet -of_objects $gates -filter "lib_pin_name == SE"]]
set ends [dict create top [all_outputs] slice {}]
foreach pin [concat [all_registers -data_pins] $gate_pins] {
    dict lappend ends [expr {[scope_of [get_full_name $pin]] eq "top" ? "top" : "slice"}] $pin
}
foreach place {top slice} {
    if {[llength [dict get $starts $place]] == 0 || [llength [dict get $ends $place]] == 0} {
        fail "no start or end points in the $place"
    }
}

set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1]
if {[llength $path_ends] == 0} {
    fail "no $check path in the engine"
}
report_path_end "worst $check, flat" $delay [lindex $path_ends 0]

foreach {title from to} [list \
    "worst $check inside a slice" slice slice \
    "worst $check in the top" top top \
    "worst $check into a slice" top slice \
    "worst $check out of a slice" slice top] {
    set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 20 \
        -endpoint_path_count 1 -from [dict get $starts $from] -to [dict get $ends $to]]
    set chosen ""
    foreach path_end $path_ends {
        set start [scope_of [get_full_name [get_property $path_end startpoint]]]
        set end [scope_of [get_full_name [get_property $path_end endpoint]]]
        if {$from ne "slice" || $to ne "slice" || $start eq $end} {
            set chosen $path_end
            break
        }
    }
    if {$chosen eq ""} {
        puts "\nPATH $title: none"
        continue
    }
    report_path_end $title $delay $chosen
}
puts "\nthe paths above in full"
puts $expanded

# scan enable pins of the scan flops and clock gates
# An unused spare flop has every input tied, its clock among them, and is
# left out. A spare flop that a change clocks is counted.
proc tied_clock {cell} {
    set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]]
    if {[llength $net] == 0} {
        return 1
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
            return 1
        }
    }
    return 0
}

set untimed_enables 0
if {$mode eq "shift"} {
    set enable_cells {}
    foreach pattern {SDFH* SDFL* ICGx*} {
        set cells [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern"]
        lappend enable_cells $pattern [llength $cells]
        foreach cell $cells {
            if {[string match spare_* [get_property $cell name]] && [tied_clock $cell]} {
                continue
            }
            lappend enables {*}[get_pins -of_objects $cell -filter "lib_pin_name == SE"]
        }
    }
    if {![info exists enables] || [llength $enables] == 0} {
        fail "no scan enable pin found"
    }
    set held 0
    set untimed {}
    foreach pin $enables {
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "0" || $value eq "1"} {
            incr held
        } elseif {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
            lappend untimed [get_full_name $pin]
        }
    }
    puts ""
    puts [format "scan enable: %d pins (%s), %d held constant, %d untimed, %d timed" \
        [llength $enables] [join $enable_cells { }] $held [llength $untimed] \
        [expr {[llength $enables] - $held - [llength $untimed]}]]
    if {[llength $untimed] > 0 && $held == 0} {
        set untimed_enables [llength $untimed]
        puts "untimed scan enable pins, for instance [lrange $untimed 0 2]"
    }

    # by the clock of each flop or gate
    set domains [dict create]
    foreach pin $enables {
        set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == CLK"]
        set names {}
        foreach clock [get_property $clock_pin clocks] {
            lappend names [get_name $clock]
        }
        dict lappend domains [expr {[llength $names] ? [join [lsort $names] +] : "no clock"}] $pin
    }
    dict for {domain pins} $domains {
        foreach enable_check {setup hold} {
            set enable_delay [dict get {setup max hold min} $enable_check]
            set path_ends [find_timing_paths -path_delay $enable_delay -sort_by_slack \
                -group_path_count 1 -endpoint_path_count 1 -to $pins]
            if {[llength $path_ends] == 0} {
                puts "scan enable $enable_check, $domain: [llength $pins] pins, no timed path"
                continue
            }
            set path_end [lindex $path_ends 0]
            puts [format "scan enable %s, %s: %d pins, worst %.1f ps from %s to %s" $enable_check \
                $domain [llength $pins] [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]]]
            report_path_end "worst $enable_check to a scan enable pin of $domain" $enable_delay $path_end
        }
    }
}

if {$untimed_enables > 0} {
    puts "FAIL flat_timing: $mode at $corner leaves $untimed_enables scan enable pins untimed"
    exit 1
}
if {$missed > 0} {
    puts "FAIL flat_timing: $mode at $corner misses setup or hold"
    exit 1
}
puts "PASS flat_timing: $mode at $corner"
