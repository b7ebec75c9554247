# macro clocks on the register tree
# Each macro gets a strong buffer of its own, fed STORE_CLOCK_LEVELS levels
# above the nearest leaf that clocks registers without a clock gate in
# between. The bank's clock pin loads it like a cluster of flops (25 fF).
# A level more than the leaf's depth clocks the bank a buffer stage ahead
# of the registers around it, which the write side's setup slack pays for
# and which takes most hold buffers off the bank's inputs, whose hold
# requirement is 50 ps.
set block [ord::get_db_block]
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}
proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] findMTerm SI] ne "NULL"} {
            incr registers
        }
    }
    set driver [driver_of $net]
    if {!$registers || $driver eq "NULL" || ![ungated $net]} {
        continue
    }
    if {![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found x y
    lappend leaves [list $driver $x $y]
}
if {![llength $leaves]} {
    utl::error FLW 962 "no leaf of the register tree found"
}

set macro_pins {}
foreach iterm $::slice_macro_clocks {
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
set store_buffer [[ord::get_db] findMaster $::env(STORE_CLOCK_BUFFER)]

# supply straps over the rows
# A store clock buffer draws more current than any cell near it. At the end
# of a channel row its current would run several um along the rails to the
# nearest strap, so it stands under the nearest VDD strap of its row instead.
proc row_at {block x y} {
    set best NULL
    set best_distance 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set distance [expr {$x < [$box xMin] ? [$box xMin] - $x : ($x > [$box xMax] ? $x - [$box xMax] : 0)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    return $best
}
proc strap_near {block layer row x} {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach swire [[$block findNet VDD] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                continue
            }
            set strap_x [expr {([$wire xMin] + [$wire xMax]) / 2}]
            if {[$wire yMin] > $y || [$wire yMax] < $y || $strap_x < [$box xMin] || $strap_x > [$box xMax]} {
                continue
            }
            if {$best eq "" || abs($strap_x - $x) < abs($best - $x)} {
                set best $strap_x
            }
        }
    }
    return $best
}
set strap_layer [[[ord::get_db] getTech] findLayer M5]
set index 0
dict for {name pins} $macro_pins {
    lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
    set best {}
    set best_distance 0
    foreach leaf $leaves {
        lassign $leaf driver x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set leaf_buffer [$best getInst]
    set feed [[$leaf_buffer findITerm A] getNet]
    for {set level 1} {$level < $::env(STORE_CLOCK_LEVELS)} {incr level} {
        set upper [driver_of $feed]
        if {$upper eq "NULL" || ![regexp {^BUF} [[[$upper getInst] getMaster] getName]]} {
            break
        }
        set feed [[[$upper getInst] findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $store_buffer "store_clock_buffer_$index"]
    set clock [odb::dbNet_create $block "store_clock_$index"]
    $clock setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $clock
    foreach iterm $pins {
        $iterm connect $clock
    }
    set row [row_at $block $pin_x $pin_y]
    set strap_x [expr {$row eq "NULL" ? "" : [strap_near $block $strap_layer $row $pin_x]}]
    if {$strap_x eq ""} {
        utl::error FLW 964 "no VDD strap over the row beside $name"
    }
    set buffer_x [expr {$strap_x - [$store_buffer getWidth] / 2}]
    $buffer setLocation $buffer_x [[$row getBBox] yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 "$name clocked by [$buffer getName] from [$feed getName], under the strap at [expr {double($strap_x) / [$block getDefUnits]}] um"
    incr index
}
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# chains reordered on the built tree, then setup and hold repair
source $::env(COMMON_FLOW)/scan_reorder.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
