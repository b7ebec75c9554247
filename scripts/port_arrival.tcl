proc fail {message} {
    puts "FAIL port_arrival: $message"
    exit 1
}

proc readable {file} {
    if {![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

foreach name {PORT_ARRIVAL_CORNER PORT_ARRIVAL_SDC PORT_ARRIVAL_SPEF PORT_ARRIVAL_BLOCK_LIBERTY PLATFORM_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set corner $::env(PORT_ARRIVAL_CORNER)
if {$corner ni {SS TT FF}} {
    fail "unknown corner $corner"
}

# reference means and tolerances, both optional
set reference [dict create]
set tolerance [dict create]
if {[info exists ::env(PORT_ARRIVAL_REFERENCE)] && $::env(PORT_ARRIVAL_REFERENCE) ne ""} {
    set clock ""
    set words $::env(PORT_ARRIVAL_REFERENCE)
    for {set i 0} {$i < [llength $words]} {incr i} {
        set word [lindex $words $i]
        if {$word in {SS TT FF}} {
            set value [lindex $words [incr i]]
            if {$clock eq "" || ![string is double -strict $value]} {
                fail "cannot parse PORT_ARRIVAL_REFERENCE at '$word $value'"
            }
            dict set reference $clock $word $value
        } elseif {[string is double -strict $word]} {
            fail "cannot parse PORT_ARRIVAL_REFERENCE at '$word'"
        } else {
            set clock $word
        }
    }
    if {![info exists ::env(PORT_ARRIVAL_TOLERANCE)] || [llength $::env(PORT_ARRIVAL_TOLERANCE)] % 2} {
        fail "PORT_ARRIVAL_TOLERANCE must give a clock and a tolerance in ps for each clock"
    }
    foreach {clock value} $::env(PORT_ARRIVAL_TOLERANCE) {
        if {![string is double -strict $value] || $value < 0} {
            fail "cannot parse PORT_ARRIVAL_TOLERANCE at '$clock $value'"
        }
        dict set tolerance $clock $value
    }
    dict for {clock corners} $reference {
        if {![dict exists $tolerance $clock]} {
            fail "no tolerance for $clock"
        }
        if {![dict exists $corners $corner]} {
            fail "no reference for $clock at $corner"
        }
    }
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
lappend libraries $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib {*}$::env(PORT_ARRIVAL_BLOCK_LIBERTY)
foreach liberty $libraries {
    readable $liberty
    if {[catch {read_liberty $liberty} message]} {
        fail "cannot read $liberty: $message"
    }
}

# design: a routed database, or a netlist
set has_database [expr {[info exists ::env(PORT_ARRIVAL_DATABASE)] && $::env(PORT_ARRIVAL_DATABASE) ne ""}]
set has_netlist [expr {[info exists ::env(PORT_ARRIVAL_NETLIST)] && $::env(PORT_ARRIVAL_NETLIST) ne ""}]
if {$has_database == $has_netlist} {
    fail "give exactly one of PORT_ARRIVAL_DATABASE and PORT_ARRIVAL_NETLIST"
}
if {$has_database} {
    set design $::env(PORT_ARRIVAL_DATABASE)
    readable $design
    if {[catch {read_db $design} message]} {
        fail "cannot read $design: $message"
    }
} else {
    set design $::env(PORT_ARRIVAL_NETLIST)
    readable $design
    if {[catch {read_verilog $design; link_design lgu_engine} message]} {
        fail "cannot link lgu_engine from $design: $message"
    }
}

# constraints with the built tree, then parasitics
set sdc $::env(PORT_ARRIVAL_SDC)
readable $sdc
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]
set spef $::env(PORT_ARRIVAL_SPEF)
readable $spef
if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
}
puts "port arrival of $design at $corner"
puts "constraints $sdc"
puts "parasitics $spef"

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
    if {[llength $driver] > 0} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]] > 0} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is neither a pin nor a port"
    }
    # an unconnected output pin gives NULL for its net
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
if {[llength $loaded] > 0} {
    fail "loaded nets without parasitics: [lrange $loaded 0 9]"
}

# registers of each clock and their arrival
# A register is a flop clocked on the rising edge, and its arrival is the
# mean of the early and the late arrival at its clock pin. Blocks and clock
# gates are no sinks of the tree and are left out, as in sign-off.
set arrival [dict create]
set clocks {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -fall_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro]} {
            fail "[get_full_name $cell] is clocked on the falling edge of $name, which this figure does not time"
        }
    }
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} {
            continue
        }
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[llength [get_property $output clocks]] > 0} {
                set gate 1
            }
        }
        if {$gate} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            fail "no arrival of $name at [get_full_name $pin]"
        }
        dict set arrival $name [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
    if {[dict exists $arrival $name]} {
        lappend clocks $name
    }
}
if {[llength $clocks] == 0} {
    fail "no clock reaches a register"
}

# port registers
# These are the registers that capture a timed path from an input port or
# launch one to an output port with an output delay, through any logic, as
# in sign-off's clocks check. Paths under a delay bound (the asynchronous
# reset, the crossings) and paths from clock ports are left out.
set sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend sources [get_full_name $source]
    }
}
set inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
        lappend inputs $port
    }
}
set port_pins [dict create]
if {[llength $inputs] > 0} {
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -from $inputs] {
        if {[$path_end is_path_delay] || !([$path_end is_check] || [$path_end is_latch_check])} {
            continue
        }
        set pin [get_property $path_end endpoint_clock_pin]
        if {$pin ne "" && $pin ne "NULL"} {
            dict set port_pins [get_full_name $pin] 1
        }
    }
}
set outputs {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 10000000 -to [all_outputs]] {
    if {[$path_end is_output_delay]} {
        lappend outputs [get_property $path_end endpoint]
    }
}
if {[llength $outputs] > 0} {
    foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
        dict set port_pins [get_full_name $pin] 1
    }
}
puts "[llength $inputs] input and [llength $outputs] output ports with timed paths"

# figures by clock
set verdict PASS
foreach name $clocks {
    set registers [dict get $arrival $name]
    set all [dict values $registers]
    set mean_all [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set values {}
    set farthest 0.0
    set farthest_pin ""
    dict for {pin time} $registers {
        if {[dict exists $port_pins $pin]} {
            lappend values $time
            if {abs($time - $mean_all) >= $farthest} {
                set farthest [expr {abs($time - $mean_all)}]
                set farthest_pin $pin
            }
        }
    }
    if {[llength $values] == 0} {
        if {[dict exists $reference $name]} {
            puts "FAIL port_arrival: no port register on $name at $corner"
            set verdict FAIL
        } else {
            puts "no port register on $name at $corner"
        }
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    puts [format "FIGURE port_arrival %s %s mean_ps %.1f skew_ps %.1f registers %d" \
        $name $corner $mean $skew [llength $values]]
    # Sign-off's clock arrival is the mean over all registers of the clock,
    # and its port skew the largest distance of a port register from it.
    puts [format "FIGURE register_arrival %s %s mean_ps %.1f port_offset_ps %.1f registers %d" \
        $name $corner $mean_all $farthest [llength $all]]
    puts "  farthest port register from the mean: $farthest_pin"
    if {[dict exists $reference $name]} {
        set expected [dict get $reference $name $corner]
        set allowed [dict get $tolerance $name]
        set off [expr {$mean - $expected}]
        if {abs($off) > $allowed} {
            puts [format "FAIL port_arrival: %s at %s is %.1f ps, %+.1f ps from the reference %s ps, tolerance %s ps" \
                $name $corner $mean $off $expected $allowed]
            set verdict FAIL
        } else {
            puts [format "within: %s at %s is %.1f ps, %+.1f ps from the reference %s ps, tolerance %s ps" \
                $name $corner $mean $off $expected $allowed]
        }
    }
}
dict for {name corners} $reference {
    if {$name ni $clocks} {
        puts "FAIL port_arrival: no register of $name at $corner"
        set verdict FAIL
    }
}

if {$verdict ne "PASS"} {
    exit 1
}
puts "PASS port_arrival: $corner"
