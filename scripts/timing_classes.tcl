set figure timing_classes

proc fail {message} {
    puts "FAIL timing_classes: $message"
    exit 1
}

proc given {name} {
    return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

proc readable {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# design: the flat engine, a routed database, or the session as loaded
# The flat engine is read as flat_timing.tcl reads it. Without either set
# of variables the script must be sourced into a session that holds a
# linked design, its constraints and its parasitics.
if {[given FLAT_ENGINE_NETLIST]} {
    source [file join [file dirname [info script]] flat_timing_read.tcl]
    set source "flat engine, $::env(FLAT_ENGINE_NETLIST) with 8 x $::env(FLAT_SLICE_NETLIST), $sdc"
    set corner [dict get {slow SS fast FF} $corner]
} elseif {[given TIMING_CLASSES_DATABASE]} {
    foreach name {TIMING_CLASSES_CORNER TIMING_CLASSES_SDC TIMING_CLASSES_SPEF PLATFORM_DIR} {
        if {![given $name]} {
            fail "$name is not set"
        }
    }
    set corner $::env(TIMING_CLASSES_CORNER)
    if {$corner ni {SS TT FF}} {
        fail "unknown corner $corner"
    }

    # libraries of the corner
    # the later SIMPLE_RVT_FF release is passed over, as in the flow's lists
    set libraries {}
    foreach liberty [lsort [glob -nocomplain $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_2*.lib*]] {
        if {[regexp {_(L|R|SL)VT_} $liberty] && ![regexp {_250407} $liberty]} {
            lappend libraries $liberty
        }
    }
    if {[llength $libraries] == 0} {
        fail "no $corner Liberty under $::env(PLATFORM_DIR)"
    }
    lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
    if {[given TIMING_CLASSES_BLOCK_LIBERTY]} {
        lappend libraries {*}$::env(TIMING_CLASSES_BLOCK_LIBERTY)
    }
    suppress_message STA 1212
    foreach liberty $libraries {
        readable $liberty
        if {[catch {read_liberty $liberty} message]} {
            fail "cannot read $liberty: $message"
        }
    }

    set database $::env(TIMING_CLASSES_DATABASE)
    readable $database
    if {[catch {read_db $database} message]} {
        fail "cannot read $database: $message"
    }

    # The constraints ask for clock arrivals, so the parasitics are read
    # before them, and again after them because the timer keeps the net
    # models it reduced on the first reading.
    set spef $::env(TIMING_CLASSES_SPEF)
    readable $spef
    if {[catch {read_spef $spef} message]} {
        fail "cannot read $spef: $message"
    }
    set sdc $::env(TIMING_CLASSES_SDC)
    readable $sdc
    set ::clock_tree_built 1
    if {[catch {read_sdc $sdc} message]} {
        fail "cannot read $sdc: $message"
    }
    set_propagated_clock [all_clocks]
    read_spef $spef
    set source "$database, $spef, $sdc"
} else {
    set corner loaded
    set source "the loaded session"
}

set check setup
if {[given TIMING_CLASSES_CHECK]} {
    set check $::env(TIMING_CLASSES_CHECK)
} elseif {$corner eq "FF"} {
    set check hold
}
if {$check ni {setup hold}} {
    fail "unknown check $check"
}
set delay [dict get {setup max hold min} $check]

# timing as loaded
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {[catch {get_cells -quiet *} cells] || [llength $cells] == 0} {
    fail "no linked design with cells in the session"
}
if {[llength [all_clocks]] == 0} {
    fail "no clock is defined"
}
set register_pins [all_registers -clock_pins]
if {[llength $register_pins] == 0} {
    fail "no register clock pin in the linked design"
}

# every loaded net must carry parasitics
# Nets that drive nothing are left out of the extraction.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially} $annotation -> unannotated listed]} {
    fail "cannot read the parasitic annotation report"
}
set loaded {}
foreach name $listed {
    set driver [get_pins -quiet $name]
    if {[llength $driver] > 0} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded] > 0} {
    fail "[llength $loaded] loaded nets without parasitics, for instance [lrange $loaded 0 4]"
}

set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack ('$worst', '$total')"
}
puts "timing classes of $source"
puts [format "corner %s, %s: worst %.1f ps, total %.1f ps" $corner $check $worst $total]

# names and places
proc is_port {pin} {
    return [expr {[llength [get_ports -quiet [get_full_name $pin]]] > 0
        && [llength [get_pins -quiet [get_full_name $pin]]] == 0}]
}

# A point of a path: its place (top, a slice instance, or port), what it
# is on (port, macro, block, cell), the instance or port name within its
# level, and the pin's Liberty name.
proc describe {pin} {
    set full [string map {\\ {}} [get_full_name $pin]]
    if {[is_port $pin]} {
        return [list place port kind port name $full pin $full]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set instance [string map {\\ {}} [get_full_name $cell]]
    set place top
    if {[regexp {^(u_slice\d+)/(.*)$} $instance -> slice inner]} {
        set place $slice
        set instance $inner
    }
    set library_pin [get_property $pin lib_pin_name]
    if {$master eq "fakeregfile_64x64"} {
        set kind macro
    } elseif {$master eq "lgu_slice"} {
        set place $instance
        set kind block
        set instance $library_pin
    } else {
        set kind cell
    }
    return [list place $place kind $kind name $instance pin $library_pin]
}

# classes
# The first rule that matches a path wins. Each rule is a class and a
# condition on the start (from) and end (to) descriptions and on the two
# clocks. A path that no rule matches stops the script.
set class_order {
    scan crossings {register-file read} {register-file write} {distributor at the ports}
    {spine trunks} {result collector} {lane accumulate} {rank sums} gather
    {distributor inside} control other
}

proc matches {description key pattern} {
    return [regexp -- $pattern [dict get $description $key]]
}

proc classify {from to from_clock to_clock} {
    set from_port [expr {[dict get $from kind] in {port block}}]
    set to_port [expr {[dict get $to kind] in {port block}}]
    set from_place [dict get $from place]
    set to_place [dict get $to place]

    if {[matches $to pin {^(SI|SE)$}]
        || ($from_port && [matches $from name {^scan_}]) || ($to_port && [matches $to name {^scan_}])} {
        return scan
    }
    if {$from_clock ne "" && $to_clock ne "" && $from_clock ne $to_clock} {
        return crossings
    }
    if {[dict get $from kind] eq "macro" || ([dict get $to kind] eq "macro" && [matches $to pin {^(ren_in|raddr_in)}])
        || ([dict get $to kind] eq "cell" && [matches $to name {^store\.}])} {
        return "register-file read"
    }
    if {[dict get $to kind] eq "macro"} {
        return "register-file write"
    }

    # engine ports
    if {$from_place eq "port" && [matches $from name {^(wgt_|act_|res_ready)}]} {
        return "distributor at the ports"
    }
    if {$to_place eq "port" && [matches $to name {^(wgt_ready|act_ready)$}]} {
        return "distributor at the ports"
    }
    if {$to_place eq "port" && [matches $to name {^res_}]} {
        return "result collector"
    }
    if {($from_place eq "port" && [matches $from name {^h}]) || ($to_place eq "port" && [matches $to name {^h}])} {
        return control
    }
    if {$from_place eq "port" && [matches $from name {^(rst_n|test_mode)$}]} {
        return other
    }

    # slice ports, each with a spine register of the top behind it
    if {$from_place eq "port" && [matches $from name {^(rst_n|bc_|wt_|ro_ready)}]} {
        return "spine trunks"
    }
    if {$to_place eq "port" && [matches $to name {^(ro_|rk_)}]} {
        return "spine trunks"
    }

    # into a slice: its input pins, or its registers in the flat engine
    if {[dict get $to kind] eq "block" || ($from_place eq "top" && [string match u_slice* $to_place])} {
        return "spine trunks"
    }

    # by the end's unit
    if {[dict get $to kind] eq "cell"} {
        foreach {pattern class} {
            {^u_spine\.}       {spine trunks}
            {^u_collector\.}   {result collector}
            {^lanes\[}         {lane accumulate}
            {^rank\.}          {rank sums}
            {^u_gather\.}      gather
            {^u_distributor\.} {distributor inside}
            {^(ctrl|u_core_ctrl|u_regs)\.} control
            {^spare_}          other
        } {
            if {[matches $to name $pattern]} {
                return $class
            }
        }
    }
    return ""
}

# failing endpoints
# Each endpoint counts once, at its worst path over every path group.
set path_ends [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 10000000 \
    -endpoint_path_count 1 -slack_max 0]
set ends [dict create]
foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack >= 0} {
        continue
    }
    set end_pin [get_property $path_end endpoint]
    set key [get_full_name $end_pin]
    if {![dict exists $ends $key] || $slack < [dict get $ends $key slack]} {
        dict set ends $key [dict create slack $slack path_end $path_end]
    }
}
if {$worst < 0 && [dict size $ends] == 0} {
    fail "worst $check slack is $worst ps, but the path search gave no failing endpoint"
}

proc add {tableName key slack} {
    upvar $tableName table
    if {![dict exists $table $key]} {
        dict set table $key [list 0 0.0 0.0]
    }
    lassign [dict get $table $key] count least sum
    dict set table $key [list [incr count] [expr {min($least, $slack)}] [expr {$sum + $slack}]]
}

set tally [dict create]
foreach class $class_order {
    dict set tally $class [list 0 0.0 0.0]
}
set places [dict create]
set level [[ord::get_db_block] getName]
set order [lsort -real -stride 2 -index {1 1} $ends]
puts ""
puts [format "%8s %-24s %-14s %s" slack class place "start -> end"]
foreach {key entry} $order {
    set path_end [dict get $entry path_end]
    set slack [dict get $entry slack]
    set start_pin [get_property $path_end startpoint]
    set from [describe $start_pin]
    set to [describe [get_property $path_end endpoint]]
    set clocks {}
    foreach property {startpoint_clock endpoint_clock} {
        set clock [get_property $path_end $property]
        lappend clocks [expr {$clock eq "" || $clock eq "NULL" ? "" : [get_name $clock]}]
    }
    set class [classify $from $to {*}$clocks]
    if {$class eq ""} {
        fail "no class for the path from [get_full_name $start_pin] to $key"
    }
    if {$class ni $class_order} {
        fail "class '$class' is not among the known classes"
    }

    set from_place [dict get $from place]
    set to_place [dict get $to place]
    if {$from_place eq $to_place && [string match u_slice* $from_place]} {
        set place "inside a slice"
    } elseif {[string match u_slice* $from_place] || [string match u_slice* $to_place]} {
        set place "top and slice"
    } else {
        set place $level
    }
    add tally $class $slack
    add places $place $slack
    add places all $slack
    dict set ends $key class $class
    puts [format "%8.1f %-24s %-14s %s -> %s" $slack $class $place [get_full_name $start_pin] $key]
}
lassign {0 0.0 0.0} listed listed_worst listed_total
if {[dict exists $places all]} {
    lassign [dict get $places all] listed listed_worst listed_total
}

# The listed endpoints must add up to the timer's own totals, or the
# search missed some.
if {abs($listed_total - $total) > 0.5 + 1e-4 * abs($total)} {
    fail [format "failing endpoints add up to %.1f ps, the timer's total is %.1f ps" $listed_total $total]
}
if {$worst < 0 && abs($listed_worst - $worst) > 0.05} {
    fail [format "worst listed endpoint is %.1f ps, the timer's worst %.1f ps" $listed_worst $worst]
}

puts ""
puts [format "%-30s %9s %9s %11s" class endpoints "wns ps" "tns ps"]
foreach class $class_order {
    puts [format "CLASS %-24s %9d %9.1f %11.1f" $class {*}[dict get $tally $class]]
}
puts [format "CLASS %-24s %9d %9.1f %11.1f" total $listed $listed_worst $listed_total]
puts ""
foreach place [list $level {inside a slice} {top and slice}] {
    if {[dict exists $places $place]} {
        puts [format "PLACE %-24s %9d %9.1f %11.1f" $place {*}[dict get $places $place]]
    }
}

# worst paths with their cell and wire shares
# The points start at the start's output, after its clock-to-output arc. A
# stage into an output pin is a cell's delay, a stage into an input pin the
# wire's. From an input port the first stage holds the driving cell, which
# the report gives as the launch arc, so it is left out here.
proc stages {path_end} {
    set points [get_property $path_end points]
    if {[llength $points] < 2} {
        fail "path to [get_full_name [get_property $path_end endpoint]] has no stages"
    }
    set cell 0.0
    set wire 0.0
    set depth 0
    set buffers 0
    set slowest ""
    set slowest_delay 0.0
    set first [lindex $points 0]
    set previous [get_property $first arrival]
    set from_port [is_port [get_property $first pin]]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous}]
        set previous $arrival
        if {$from_port} {
            set from_port 0
            continue
        }
        if {[is_port $pin] || [get_property $pin direction] ne "output"} {
            set wire [expr {$wire + $step}]
            continue
        }
        set cell [expr {$cell + $step}]
        incr depth
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            incr buffers
        }
        if {$step > $slowest_delay} {
            set slowest_delay $step
            set slowest "[string map {\\ {}} [get_full_name $instance]] ($master)"
        }
    }
    return [list cell $cell wire $wire depth $depth buffers $buffers slowest $slowest slowest_delay $slowest_delay]
}

# clock terms of a path from its full report
# The launch side gives the start's clock arrival and its clock-to-output
# (or external) delay, the capture side the end's clock arrival and the
# check's own terms.
proc clock_terms {text start} {
    set terms [dict create]
    set side launch
    set previous ""
    set edge 0.0
    set capture ""
    foreach line [split $text \n] {
        if {[regexp {data arrival time} $line]} {
            set side capture
            continue
        }
        if {[regexp {data required time} $line]} {
            break
        }
        if {![regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?(.*)$} $line -> step time description]} {
            continue
        }
        if {$side eq "launch"} {
            if {[string first "$start " $description] == 0} {
                dict set terms start_clock [expr {$previous eq "" ? 0.0 : $previous}]
                dict set terms start_arc $step
            }
            set previous $time
            continue
        }
        if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
            set edge $time
        } elseif {[regexp {^(clock uncertainty|clock reconvergence pessimism|library (setup|hold) time|output external delay|max_delay|min_delay)} \
            $description -> term]} {
            dict set terms $term $step
        } elseif {![string match "clock *" $description] && [string match "*(*" $description]} {
            set capture [expr {$time - $edge}]
        }
    }
    if {![dict exists $terms start_arc]} {
        return ""
    }
    dict set terms end_clock $capture
    return $terms
}

proc report_text {arguments} {
    sta::redirect_string_begin
    report_checks {*}$arguments
    return [sta::redirect_string_end]
}

# A report re-runs the search and frees the path ends found above, so
# every path end is read before the first report.
set worst_paths {}
foreach {key entry} [lrange $order 0 19] {
    set path_end [dict get $entry path_end]
    set start_pin [get_property $path_end startpoint]
    if {[is_port $start_pin]} {
        set from [get_ports [get_full_name $start_pin]]
    } else {
        set from [get_cells -of_objects $start_pin]
    }
    lappend worst_paths [dict create key $key slack [dict get $entry slack] class [dict get $ends $key class] \
        start [string map {\\ {}} [get_full_name $start_pin]] from $from \
        to [get_property $path_end endpoint] split [stages $path_end]]
}

set shown 0
set expanded ""
puts ""
puts "worst 10 paths"
foreach path $worst_paths {
    incr shown
    dict with path {
        set arguments [list -path_delay $delay -from $from -to $to -format full_clock_expanded -digits 1]
        set text [report_text $arguments]
        set terms [clock_terms $text $start]
        if {$terms eq ""} {
            fail "cannot read the report of the path from $start to $key"
        }
        puts ""
        puts [format "PATH %d: slack %.1f ps, %s" $shown $slack $class]
        puts "  from $start"
        puts "  to   $key"
        set end_clock [dict get $terms end_clock]
        puts [format "  start at %.1f ps, end clock at %s ps, launch arc %.1f ps" [dict get $terms start_clock] \
            [expr {$end_clock eq "" ? "-" : [format %.1f $end_clock]}] [dict get $terms start_arc]]
        puts [format "  cells %.1f ps, wires %.1f ps, depth %d cells (%d buffers or inverters), slowest %.1f ps in %s" \
            [dict get $split cell] [dict get $split wire] [dict get $split depth] [dict get $split buffers] \
            [dict get $split slowest_delay] [dict get $split slowest]]
        set check_terms {}
        dict for {term value} $terms {
            if {$term ni {start_clock start_arc end_clock}} {
                lappend check_terms [format "%s %.1f" $term $value]
            }
        }
        puts "  [join $check_terms {, }] (ps)"
        append expanded "PATH $shown\n[report_text [list {*}$arguments -fields {fanout cap slew}]]\n"
    }
}
if {$shown == 0 && $worst < 0} {
    fail "no worst path to show"
}
puts ""
puts "the worst paths in full"
puts $expanded

puts [format "PASS timing_classes: %d failing %s endpoints at %s, every one classified (worst %.1f ps, total %.1f ps)" \
    $listed $check $corner $worst $total]
