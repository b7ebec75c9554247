# drivers sized for their wires
# The repair after global routing buffers every net among the slices whose
# edge at its loads is slower than about 55 ps at SS. On a trial route each
# driver of such a net is first given the next size of its own cell, which
# sharpens the edge without a new cell, and the repair then buffers only
# the nets that are still slow.
set block [ord::get_db_block]
set sizes [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind size suffix vt]} {
            dict lappend sizes "$kind $suffix $vt" $size
        }
    }
}
set_routing_layers -signal $::env(DRIVER_SIZING_LAYERS) -clock $::env(DRIVER_SIZING_CLOCK_LAYERS)
source $::env(ENGINE_FLOW_DIR)/global_route.tcl
global_route
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
set sized 0
for {set round 0} {$round < $::env(DRIVER_SIZING_ROUNDS)} {incr round} {

    # slow nets first, then the new sizes, so that timing is updated once a round
    set slow_drivers [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [regexp {^(spare_|clkbuf_|clock_)} [$inst getName]]} {
            continue
        }
        set slowest 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL"} {
                utl::error FLW 972 "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set slowest [expr {max($slowest, [get_property $pin slew_max])}]
        }
        if {$slowest > $::env(DRIVER_EDGE_PS)} {
            dict set slow_drivers $inst 1
        }
    }

    foreach inst [dict keys $slow_drivers] {
        if {![regexp {^(.+)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> kind size suffix vt]} {
            continue
        }
        set next ""
        foreach candidate [lsort -integer -unique [dict get $sizes "$kind $suffix $vt"]] {
            if {$candidate > $size} {
                set next "${kind}x${candidate}${suffix}_ASAP7_75t_$vt"
                break
            }
        }
        if {$next ne "" && [get_lib_cells -quiet */$next] ne ""} {
            replace_cell [$inst getName] $next
            incr sized
        }
    }
    estimate_parasitics -global_routing
}
utl::info FLW 971 "$sized drivers sized up in $::env(DRIVER_SIZING_ROUNDS) rounds for edges over $::env(DRIVER_EDGE_PS) ps"
detailed_placement
