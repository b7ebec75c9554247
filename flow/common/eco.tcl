# post-route repair on extracted wires
# Setup, hold, slew and capacitance are repaired on the routed database
# with the flow's margins. Only new and resized cells move, and only the
# nets that they touch are routed again.
source $::env(ECO_SETTINGS)

# libraries of both corners
define_corners slow fast
foreach liberty $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $liberty
}
read_db $::env(DATABASE)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# The same extraction serves both corners, and each corner reads it on its
# own, or the fast corner keeps the slow corner's wires.
# With ECO_EXTRACTION = rcx the wires come from the open extractor on a DEF
# of the database, as sign-off extracts them. The layout tool's own
# extraction gave a top's wide clock trunk a third of that resistance and
# twice its ground capacitance, so it read hold at the far branches
# several ps better than sign-off did.
set extract_script [file join [file dirname [file normalize [info script]]] extract_rcx.tcl]
proc extract {spef} {
    if {[info exists ::env(ECO_EXTRACTION)] && $::env(ECO_EXTRACTION) eq "rcx"} {
        write_def $spef.def
        set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
        exec env RCX_LEFS=$lefs RCX_DEF=$spef.def RCX_SPEF=$spef RCX_RULES=$::env(RCX_RULES) \
            PLATFORM_DIR=$::env(PLATFORM_DIR) openroad -no_init -no_splash -threads 1 -exit \
            $::extract_script > $spef.log 2>@1
        file delete $spef.def
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc slacks {} {
    set result {}
    foreach corner {slow fast} {
        lappend result [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]
    }
    return $result
}

# net contents
# A net counts as touched when a pin, a cell on it or a cell's place has
# changed.
proc net_contents {block} {
    set contents [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set contents [$net getName] [lsort $pins]
    }
    return $contents
}

proc cell_masters {block} {
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# before
set spef_dir [file dirname $::env(ECO_DATABASE)]
extract $spef_dir/eco_before.spef
set before [slacks]

# repair
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
if {$::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}
set masters_before [cell_masters $block]
set nets_before [net_contents $block]
global_route -start_incremental

# port buffers
# Setup repair after global routing can take out a port's buffer together
# with a hold buffer ahead of it, so every port whose net meets logic gets
# a buffer again. Ports tied to a constant keep their tie cell.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set logic {}
    set tied 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[regexp {^TIE} [$master getName]]} {
            set tied 1
        } elseif {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
            lappend logic [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    if {$tied || ![llength $logic]} {
        continue
    }
    set box [$bterm getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    if {[$bterm getIoType] eq "INPUT"} {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -load_pins $logic -location $location \
            -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    } else {
        insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] -location $location \
            -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    }
    utl::info FLW 994 "[$bterm getName] buffered again"
    incr port_buffers
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves
# Hold is repaired only where it misses the margin. The padding of ends
# that meet it narrowly was done after the tree.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -skip_cell_moves

set inserted {}
set resized {}
set removed 0
set masters_after [cell_masters $block]
dict for {name master} $masters_after {
    if {![dict exists $masters_before $name]} {
        lappend inserted $name
    } elseif {[dict get $masters_before $name] ne $master} {
        lappend resized $name
    }
}
dict for {name master} $masters_before {
    if {![dict exists $masters_after $name]} {
        incr removed
    }
}

# placement of new and resized cells
# Every other cell is locked, so the legalizer moves only these.
set changed [concat $inserted $resized]
if {[llength $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed [$inst getName]] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# rerouting of touched nets
set touched {}
dict for {name pins} [net_contents $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend touched $name
    }
}
proc destroy_wires {block names} {
    foreach name $names {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
set violations 0
if {[llength $touched]} {
    destroy_wires $block $touched
    global_route -end_incremental
    set drc_report $spef_dir/eco_drc.rpt

    # A pin whose access the router cannot find again stops the route
    # (DRT-1231), also on nets that were not touched. Their wires are
    # destroyed too and the route runs once more.
    set attempt 0
    while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
        set stuck {}
        foreach {match pin} [regexp -all -inline {DRT-1231[^\n]*?(\S+/\S+)} $message] {
            set inst [$block findInst [file dirname $pin]]
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm [file tail $pin]]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                    lappend stuck [[$iterm getNet] getName]
                }
            }
        }
        if {![llength $stuck] || [incr attempt] > 3} {
            utl::error FLW 995 "detailed route of the ECO failed: $message"
        }
        utl::warn FLW 996 "rerouting [llength $stuck] more nets after DRT-1231: [lrange $stuck 0 4]"
        destroy_wires $block $stuck
        lappend touched {*}$stuck
    }
    detailed_route -check_only -output_drc $drc_report
    set channel [open $drc_report]
    set violations [regexp -all -line {^violation type} [read $channel]]
    close $channel
} else {
    global_route -end_incremental
}

# fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# after
extract $spef_dir/eco_after.spef
set after [slacks]

# summary
foreach corner {slow fast} index {0 2} {
    lassign [lrange $before $index end] setup hold
    lassign [lrange $after $index end] setup_after hold_after
    utl::info FLW 997 [format "%s corner: setup %.1f ps before, %.1f ps after, hold %.1f ps before, %.1f ps after" \
        $corner $setup $setup_after $hold $hold_after]
}
if {[llength $changed] || $removed || [llength $touched]} {
    utl::info FLW 998 "[llength $inserted] cells inserted, [llength $resized] resized, $removed removed,\
        [llength $touched] nets rerouted, $violations router violations after"
} else {
    utl::info FLW 998 "no change: the repair found nothing to mend, so nothing was rerouted"
}
if {$violations} {
    utl::error FLW 999 "$violations router violations after the ECO, see $drc_report"
}

write_db $::env(ECO_DATABASE)
