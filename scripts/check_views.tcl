set figure check_views
# CHECK_LEVEL = slice checks a slice's view against the slice alone, read
# by flat_slice_read.tcl; the default checks an engine's view against the
# whole engine.
set level engine
if {[info exists ::env(CHECK_LEVEL)] && $::env(CHECK_LEVEL) ne ""} {
    set level $::env(CHECK_LEVEL)
}
if {$level ni {engine slice}} {
    puts "FAIL check_views: unknown CHECK_LEVEL $level"
    exit 1
}
if {![info exists ::env(CHECK_VIEW)] || ![file isfile $::env(CHECK_VIEW)] || ![file readable $::env(CHECK_VIEW)]} {
    puts "FAIL check_views: cannot read the view given as CHECK_VIEW"
    exit 1
}

# {pin {arc ...}} and {pin capacitance} of one cell's Liberty, each arc a
# dict of related_pin, timing_type, early (an sdf_cond is given) and its
# tables
proc read_view {path} {
    set file [open $path r]
    set text [string map [list "\\\n" ""] [read $file]]
    close $file
    set templates {}
    set pins {}
    set capacitances {}
    set stack {}
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> group argument]} {
            set argument [string trim $argument {" }]
            switch $group {
                lu_table_template { set template [dict create name $argument] }
                pin { set pin $argument }
                timing { set arc [dict create related_pin "" timing_type "" early 0] }
                default {
                    if {[lindex $stack end] eq "timing"} {
                        set table [dict create template $argument]
                    }
                }
            }
            lappend stack $group
        } elseif {$line eq "\}"} {
            if {![llength $stack]} {
                error "$path:$number: unmatched brace"
            }
            set group [lindex $stack end]
            set stack [lrange $stack 0 end-1]
            switch -- $group {
                lu_table_template { dict set templates [dict get $template name] $template }
                timing { dict lappend pins $pin $arc }
                default {
                    if {[lindex $stack end] eq "timing"} {
                        dict set arc $group [finish_table $table $templates $path $number]
                    }
                }
            }
        } elseif {[regexp {^(variable_[12])\s*:\s*(\w+)\s*;$} $line -> key value]} {
            dict set template $key $value
        } elseif {[regexp {^(index_[12]|values)\s*\((.*)\)\s*;$} $line -> key list]} {
            set rows {}
            foreach row [regexp -all -inline {"[^"]*"} $list] {
                lappend rows [split [string trim $row {"}] ,]
            }
            if {[lindex $stack end] eq "lu_table_template"} {
                dict set template $key [lindex $rows 0]
            } elseif {[info exists table]} {
                dict set table $key [expr {$key eq "values" ? $rows : [lindex $rows 0]}]
            }
        } elseif {[lindex $stack end] eq "timing" && [regexp {^(related_pin|timing_type)\s*:\s*"?([^";]*)"?\s*;$} $line -> key value]} {
            dict set arc $key $value
        } elseif {[lindex $stack end] eq "timing" && [regexp {^sdf_cond\s*:} $line]} {
            dict set arc early 1
        } elseif {[lindex $stack end] eq "pin" && [regexp {^capacitance\s*:\s*([-+.0-9eE]+)\s*;$} $line -> value]} {
            dict set capacitances $pin $value
        }
    }
    if {[llength $stack]} {
        error "$path: [llength $stack] groups left open"
    }
    return [list $pins $capacitances]
}

# a table with its axes named after the template's variables
proc finish_table {table templates path number} {
    set name [dict get $table template]
    set axes {}
    if {$name ne "scalar"} {
        if {![dict exists $templates $name]} {
            error "$path:$number: unknown template $name"
        }
        set template [dict get $templates $name]
        foreach axis {1 2} {
            if {[dict exists $template variable_$axis]} {
                set index [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $template index_$axis]}]
                dict set axes [dict get $template variable_$axis] $index
            }
        }
    }
    if {![dict exists $table values]} {
        error "$path:$number: table without values"
    }
    return [dict create axes $axes values [dict get $table values]]
}

# linear inter- and extrapolation along one axis
proc segment {index x} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return [list 0 0 0.0]
    }
    set i 0
    while {$i < $last - 1 && $x > [lindex $index $i+1]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    return [list $i [expr {$i + 1}] [expr {($x - $x0) / double($x1 - $x0)}]]
}

# table value at the given variables, such as {related_pin_transition 20 ...}
proc lookup {table variables} {
    set values [dict get $table values]
    set axes [dict get $table axes]
    set picks {}
    foreach {variable index} $axes {
        if {![dict exists $variables $variable]} {
            error "no value for $variable"
        }
        lappend picks [segment $index [dict get $variables $variable]]
    }
    if {[llength $picks] == 0} {
        return [lindex $values 0 0]
    }
    if {[llength $picks] == 1} {
        lassign [lindex $picks 0] i j f
        set row [expr {[llength $values] == 1 ? [lindex $values 0] : [lmap one $values { lindex $one 0 }]}]
        return [expr {[lindex $row $i] + $f * ([lindex $row $j] - [lindex $row $i])}]
    }
    lassign [lindex $picks 0] i1 j1 f1
    lassign [lindex $picks 1] i2 j2 f2
    set a [expr {[lindex $values $i1 $i2] + $f2 * ([lindex $values $i1 $j2] - [lindex $values $i1 $i2])}]
    set b [expr {[lindex $values $j1 $i2] + $f2 * ([lindex $values $j1 $j2] - [lindex $values $j1 $i2])}]
    return [expr {$a + $f1 * ($b - $a)}]
}

# the engine's view
if {[catch {read_view $::env(CHECK_VIEW)} parsed]} {
    puts "FAIL check_views: cannot read $::env(CHECK_VIEW): $parsed"
    exit 1
}
lassign $parsed pins capacitances
puts "view $::env(CHECK_VIEW) with [dict size $pins] timed pins"

# flat engine with the mode's clocks, exceptions and parasitics
# Drive and port delays are left out, as in the view, and set again below.
set skipped {set_input_delay set_output_delay set_driving_cell}
foreach command $skipped {
    rename $command ::skipped_$command
    proc $command {args} {}
}
source [file join [file dirname [info script]] [dict get {engine flat_timing_read.tcl slice flat_slice_read.tcl} $level]]
foreach command $skipped {
    rename $command {}
    rename ::skipped_$command $command
}
set transition 20.0
set load 5.0
set_input_transition $transition [all_inputs]
set_load $load [all_outputs]

set groups {
    weight {clk {wgt_valid wgt_data*} wgt_ready}
    activation {clk {act_valid act_data*} act_ready}
    result {clk res_ready {res_valid res_data*}}
    ahb {hclk {hresetn hsel haddr* htrans* hwrite hsize* hburst* hprot* hmastlock hwdata* hready} {hreadyout hresp hrdata*}}
}
# A slice's data ports all face the spine registers of the top. Its reset
# and scan ports are left out, as the engine's are.
if {$level eq "slice"} {
    set groups {
        spine {clk {bc_* wt_* ro_ready} {ro_valid ro_data* rk_data*}}
    }
}
dict for {group ports} $groups {
    lassign $ports clock inputs outputs
    set_input_delay 0 -clock $clock [get_ports $inputs]
    set_output_delay 0 -clock $clock [get_ports $outputs]
}

# The view leaves out what the chip's own constraints add again: the clock
# uncertainty, which is taken off the flat figures here, and the OCV derate
# of its delay arcs, which the chip's derate covers as for any cell and
# which is put on the view's clock-to-output here. Its setup and hold
# constraints carry the derate already.
set setup_uncertainty 30.0
set hold_uncertainty 8.0
set derate {late 1.05 early 0.95}

# 10 ps is a third of the setup uncertainty and 2.5% of the smallest port
# budget (400 ps on the result stream).
set tolerance 10.0

# finite figure of a port, else empty
proc port_figure {port property} {
    set value [get_property $port $property]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return ""
    }
    return $value
}

# the view's figure of one port: the largest or smallest over its arcs of
# one type and their rise and fall tables
proc view_figure {pins name type early pick variables} {
    set found {}
    if {[dict exists $pins $name]} {
        foreach arc [dict get $pins $name] {
            if {[dict get $arc timing_type] ne $type || [dict get $arc early] != $early} {
                continue
            }
            foreach table {rise_constraint fall_constraint cell_rise cell_fall} {
                if {[dict exists $arc $table]} {
                    lappend found [lookup [dict get $arc $table] $variables]
                }
            }
        }
    }
    if {![llength $found]} {
        return ""
    }
    return [tcl::mathfunc::$pick {*}$found]
}

set checks [dict get {slow {setup hold late} fast {setup hold early}} $corner]
set failed 0
set compared 0
dict for {group ports} $groups {
    lassign $ports clock inputs outputs
    set period [get_property [get_clocks $clock] period]
    set clock_transition [port_figure [get_ports $clock] slew_max_rise]
    set results {}
    foreach port [concat [get_ports $inputs] [get_ports $outputs]] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set data_transition [expr {max([port_figure $port slew_max_rise], [port_figure $port slew_max_fall])}]
            set variables [list related_pin_transition $clock_transition constrained_pin_transition $data_transition]
            set setup_slack [port_figure $port slack_max]
            set hold_slack [port_figure $port slack_min]
            set flat(setup) [expr {$setup_slack eq "" ? "" : $period - $setup_uncertainty - $setup_slack}]
            set flat(hold) [expr {$hold_slack eq "" ? "" : -$hold_slack - $hold_uncertainty}]
            set view(setup) [view_figure $pins $name setup_rising 0 max $variables]
            set view(hold) [view_figure $pins $name hold_rising 0 max $variables]
        } else {
            # The view gives an output the capacitance of its wire inside the
            # engine, and its tables start there. A timer adds that to the
            # load on the net, so it is added here too.
            if {[dict exists $pins $name] && ![dict exists $capacitances $name]} {
                fail "$name has arcs but no capacitance in the view"
            }
            set pin_capacitance [expr {[dict exists $capacitances $name] ? [dict get $capacitances $name] : 0.0}]
            set variables [list input_net_transition $clock_transition total_output_net_capacitance [expr {$load + $pin_capacitance}]]
            set flat(late) [port_figure $port arrival_max]
            set flat(early) [port_figure $port arrival_min]
            foreach {check early pick} {late 0 max early 1 min} {
                set view($check) [view_figure $pins $name rising_edge $early $pick $variables]
                if {$view($check) ne ""} {
                    set view($check) [expr {$view($check) * [dict get $derate $check]}]
                }
            }
        }
        foreach check $checks {
            if {![info exists flat($check)]} {
                continue
            }
            if {$flat($check) eq "" && $view($check) eq ""} {
                continue
            }
            if {$flat($check) eq "" || $view($check) eq ""} {
                puts "FAIL check_views: $name has $check in [expr {$flat($check) eq "" ? "the view only" : "flat timing only"}]"
                incr failed
                continue
            }
            dict lappend results $check [list $name $flat($check) $view($check)]
        }
        array unset flat
        array unset view
    }

    # worst port of the group in flat timing and the largest difference
    foreach check $checks {
        if {![dict exists $results $check]} {
            fail "no $check figure in the $group group"
        }
        set rows [dict get $results $check]
        set order [expr {$check eq "early" ? "-increasing" : "-decreasing"}]
        lassign [lindex [lsort -real $order -index 1 $rows] 0] worst flat_worst view_worst
        set far_difference 0.0
        set far_port ""
        foreach row $rows {
            lassign $row name flat_value view_value
            if {$far_port eq "" || abs($view_value - $flat_value) > abs($far_difference)} {
                set far_difference [expr {$view_value - $flat_value}]
                set far_port $name
            }
        }
        puts [format "FIGURE view %s %s %s flat_ps %.1f view_ps %.1f at %s, largest difference %+.1f at %s over %d ports" \
            $corner $group $check $flat_worst $view_worst $worst $far_difference $far_port [llength $rows]]
        incr compared [llength $rows]
        if {abs($far_difference) > $tolerance} {
            puts "FAIL check_views: $group $check at $corner differs by [format %+.1f $far_difference] ps at $far_port, past $tolerance ps"
            incr failed
        }
    }
}

if {$compared == 0} {
    fail "no port was compared"
}
if {$failed > 0} {
    puts "FAIL check_views: $failed figures past $tolerance ps or missing at $corner"
    exit 1
}
puts "PASS check_views: $compared port figures within $tolerance ps at $corner"
