
set root [file normalize [file join [file dirname [info script]] ..]]
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set stitched_required [expr {[info exists ::env(CHECK_STITCHED)] && $::env(CHECK_STITCHED)}]
set platform $root/build/platform/asap7
if {[info exists ::env(CHECK_PLATFORM)]} {
    set platform $::env(CHECK_PLATFORM)
}
set config [list $root/flow/$level/config.mk $root/flow/$level/route.mk]
if {$level eq "slice_sp"} {
    set config [lmap file {slice/config.mk slice/place.mk slice/cts.mk slice/route.mk slice_sp/config.mk} {
        file join $root flow $file
    }]
}
if {[info exists ::env(CHECK_CONFIG)]} {
    set config $::env(CHECK_CONFIG)
}

set targets {
    slice {
        utilization 52.0
        utilization_growth 10.0
        top_layer M6
        keepout 1.0
        pin_edge south
        macro_pin_sides {east west east west}
        chains 4
    }
    slice_sp {
        die {0 0 100.116 100.170}
        core {1.080 1.080 99.036 99.090}
        core_settings {SLICE_CORE_WIDTH 97.956 SLICE_CORE_HEIGHT 98.010 CORE_MARGIN 1.08}
        utilization 52.0
        utilization_window {51.0 53.0}
        utilization_growth 10.0
        top_layer M6
        keepout 1.0
        pin_edge south
        pin_count 402
        bank_master fakeram7_64x256
        banks {
            0 {orientation MY x 1.080 y 52.272 pins east}
            1 {orientation R0 x 65.772 y 52.272 pins west}
        }
        channel 31.442
        chains 4
        chain_length 658
    }
    engine {
        aspect 2.0
        top_layer M7
        west {wgt_* act_* h* scan_* test_mode rst_n}
        east {res_*}
        clock_corner 0.05
        slice_channel 12.0
        chains 40
        fabric_chain 39
        fabric_unit u_regs
        fabric_clock hclk
    }
}
set target [dict get $targets $level]

set passed 0
set failed 0
proc verdict {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass $name: $detail"
    } else {
        incr failed
        puts "fail $name: $detail"
    }
}

# flow settings
# The files are read in the order that the flow reads them, and the last
# plain, exported or conditional assignment of a variable wins.
proc setting {name} {
    global config
    set value ""
    foreach file $config {
        if {![file exists $file]} {
            continue
        }
        set channel [open $file r]
        foreach line [split [read $channel] "\n"] {
            if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?\]?=\\s*(.*?)\\s*$" $line -> found]} {
                set value $found
            }
        }
        close $channel
    }
    return $value
}

proc setting_equals {name value} {
    set found [setting $name]
    expr {[string is double -strict $found] && abs($found - $value) < 1e-6}
}

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
if {[dict exists $target bank_master]} {
    read_lef $platform/lef/[dict get $target bank_master].lef
}
if {$level eq "engine"} {
    set slice_lef $root/build/slice/lgu_slice.lef
    if {[info exists ::env(CHECK_SLICE_LEF)]} {
        set slice_lef $::env(CHECK_SLICE_LEF)
    }
    read_lef $slice_lef
}
read_def $def_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    global dbu
    expr {$value / $dbu}
}
proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
lassign [box_um $die] die_xlo die_ylo die_xhi die_yhi

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# edge that a pin shape touches
proc edge_of {box} {
    global die_xlo die_ylo die_xhi die_yhi
    lassign $box xlo ylo xhi yhi
    set tolerance 0.01
    if {abs($ylo - $die_ylo) < $tolerance} { return south }
    if {abs($yhi - $die_yhi) < $tolerance} { return north }
    if {abs($xlo - $die_xlo) < $tolerance} { return west }
    if {abs($xhi - $die_xhi) < $tolerance} { return east }
    return inside
}

# signal pins of the level
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            lappend shapes [list [[$shape getTechLayer] getName] [box_um $shape]]
        }
    }
    dict set pins [$bterm getName] $shapes
}

# routing layers
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
verdict [expr {[setting MAX_ROUTING_LAYER] eq $top_layer}] max_routing_layer \
    "the flow routes up to [setting MAX_ROUTING_LAYER], target $top_layer"
set high {}
dict for {name shapes} $pins {
    foreach shape $shapes {
        if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $top_level} {
            lappend high "$name on [lindex $shape 0]"
        }
    }
}
# routed signal wires, read from the DEF's NETS section
set def_handle [open $def_file r]
set in_nets 0
set net_name ""
while {[gets $def_handle line] >= 0} {
    if {[regexp {^NETS\s} $line]} {
        set in_nets 1
    } elseif {[regexp {^END NETS} $line]} {
        break
    } elseif {$in_nets} {
        regexp {^\s*-\s+(\S+)} $line -> net_name
        foreach {token layer_name} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+|Pad)\M} $line] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL"} {
                verdict 0 signal_layers "unknown layer $layer_name in the DEF's nets"
            } elseif {[$layer getRoutingLevel] > $top_level && [lsearch $high "net $net_name *"] < 0} {
                lappend high "net $net_name on $layer_name"
            }
        }
    }
}
close $def_handle
verdict [expr {![llength $high]}] signal_layers \
    "[llength $high] pins or nets above $top_layer [lrange $high 0 4]"

# macro keep-outs
proc overlaps {a b} {
    lassign $a axlo aylo axhi ayhi
    lassign $b bxlo bylo bxhi byhi
    expr {$axlo < $bxhi && $bxlo < $axhi && $aylo < $byhi && $bylo < $ayhi}
}
proc keepout_intruders {halo_x halo_y} {
    global macros cells
    set intruders {}
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] xlo ylo xhi yhi
        set zone [list [expr {$xlo - $halo_x}] [expr {$ylo - $halo_y}] [expr {$xhi + $halo_x}] [expr {$yhi + $halo_y}]]
        foreach cell $cells {
            if {[$cell getPlacementStatus] eq "NONE" || [$cell getPlacementStatus] eq "UNPLACED"} {
                continue
            }
            if {[overlaps $zone [box_um [$cell getBBox]]]} {
                lappend intruders "[$cell getName] by [$macro getName]"
            }
        }
    }
    return $intruders
}

# scan flops
# Synchronizer stages that the flow keeps plain and the unused spare flops
# are the only flops off the chains. A spare flop is unused while its clock
# pin is open or on a tie cell's output, and counts as any other once a
# change clocks it.
proc tied_clock {cell} {
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 1
    }
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} {
        return 1
    }
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set exclude [setting SCAN_EXCLUDE]
set plain {}
set scan_flops {}
foreach cell $cells {
    set master [[$cell getMaster] getName]
    if {[string match spare_* [$cell getName]] && [tied_clock $cell]} {
        continue
    }
    if {[regexp {^SDF} $master]} {
        lappend scan_flops $cell
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        set excluded 0
        foreach pattern $exclude {
            if {[string match $pattern [$cell getName]]} {
                set excluded 1
            }
        }
        if {!$excluded} {
            lappend plain [$cell getName]
        }
    }
}
verdict [expr {![llength $plain] && [llength $scan_flops]}] scan_flops \
    "[llength $scan_flops] scan flops, [llength $plain] plain flops off the exclusions [lrange $plain 0 4]"

# Follows a net through buffers and inverters to the scan inputs, scan-chain ports and
# block pins that it reaches.
proc scan_targets {net} {
    set found {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        # functional loads behind a shared inverter are not part of the chain
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out*} [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match {scan_in*} $pin]} {
                    lappend found [list block [$inst getName] $pin]
                }
            } elseif {[regexp {^SDF} [$master getName]] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc flop_output {flop} {
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Walks one chain from a net; returns the flops in order and where it ends.
proc walk_chain {net} {
    set flops {}
    set seen {}
    while {1} {
        set next [scan_targets $net]
        if {[llength $next] != 1} {
            return [list $flops "[llength $next] successors"]
        }
        set next [lindex $next 0]
        if {[lindex $next 0] ne "flop"} {
            return [list $flops [lrange $next 0 end]]
        }
        set flop [lindex $next 1]
        if {[dict exists $seen [$flop getName]]} {
            return [list $flops "a loop at [$flop getName]"]
        }
        dict set seen [$flop getName] 1
        lappend flops $flop
        set net [flop_output $flop]
    }
}

proc scan_in_net {chain} {
    global block
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
        return NULL
    }
    return [$bterm getNet]
}

if {$level in {slice slice_sp}} {

    # outline fixed at the RTL freeze
    if {[dict exists $target die]} {
        set wrong {}
        dict for {name value} [dict get $target core_settings] {
            if {![setting_equals $name $value]} {
                lappend wrong "$name [setting $name]"
            }
        }
        verdict [expr {![llength $wrong]}] outline_setting \
            "[dict size [dict get $target core_settings]] core settings, [llength $wrong] off the target [join $wrong {, }]"
        set outline_ok 1
        foreach measured [concat [box_um $die] [box_um $core]] wanted [concat [dict get $target die] [dict get $target core]] {
            if {abs($measured - $wanted) > 0.0005} {
                set outline_ok 0
            }
        }
        verdict $outline_ok outline [format "die (%.3f %.3f %.3f %.3f), core (%.3f %.3f %.3f %.3f), target (%s), (%s)" \
            {*}[box_um $die] {*}[box_um $core] [dict get $target die] [dict get $target core]]
    }

    # utilization, counted as cells, taps and macros over the core
    set cell_area 0.0
    foreach cell $cells {
        set master [$cell getMaster]
        if {[$master getType] in {CORE_SPACER}} {
            continue
        }
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach macro $macros {
        set master [$macro getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign [box_um $core] core_xlo core_ylo core_xhi core_yhi
    set core_area [expr {($core_xhi - $core_xlo) * ($core_yhi - $core_ylo)}]
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set planned [dict get $target utilization]
    set growth [dict get $target utilization_growth]
    if {[dict exists $target utilization_window]} {
        # The core is fixed, and the floorplan stops the flow outside a
        # window about the planned utilization.
        lassign [dict get $target utilization_window] low high
        verdict [expr {[setting_equals SLICE_UTILIZATION_MIN [expr {$low / 100}]] \
            && [setting_equals SLICE_UTILIZATION_MAX [expr {$high / 100}]]}] utilization_setting \
            "the floorplan accepts [setting SLICE_UTILIZATION_MIN] to [setting SLICE_UTILIZATION_MAX],\
            target [expr {$low / 100}] to [expr {$high / 100}]"
        verdict [expr {$utilization >= $low && $utilization <= $high + $growth}] utilization \
            [format "%.1f%% of a %.1f um2 core, target %.0f%% (%.0f%% to %.0f%%) plus at most %.0f points of repair" \
                $utilization $core_area $planned $low $high $growth]
    } else {
        verdict [expr {abs(100.0 * [setting SLICE_UTILIZATION] - $planned) < 0.01}] utilization_setting \
            "the floorplan is sized for [setting SLICE_UTILIZATION], target [expr {$planned / 100}]"
        verdict [expr {$utilization >= $planned - 0.5 && $utilization <= $planned + $growth}] utilization \
            [format "%.1f%% of a %.1f um2 core, target %.0f%% plus at most %.0f points of repair" \
                $utilization $core_area $planned $growth]
    }

    # keep-outs
    set keepout [dict get $target keepout]
    set halo_x [setting MACRO_ROWS_HALO_X]
    set halo_y [setting MACRO_ROWS_HALO_Y]
    verdict [expr {$halo_x ne "" && $halo_x >= $keepout && $halo_y ne "" && $halo_y >= $keepout}] keepout_setting \
        "macro halo $halo_x by $halo_y um, target $keepout um"
    set intruders [keepout_intruders $keepout $keepout]
    verdict [expr {![llength $intruders]}] keepout \
        "[llength $intruders] cells within $keepout um of a macro [lrange $intruders 0 4]"

    # pin side and clock slot
    set pin_edge [dict get $target pin_edge]
    set astray {}
    dict for {name shapes} $pins {
        foreach shape $shapes {
            if {[edge_of [lindex $shape 1]] ne $pin_edge} {
                lappend astray $name
            }
        }
    }
    verdict [expr {![llength $astray]}] pin_edge \
        "[dict size $pins] pins, [llength $astray] off the $pin_edge edge [lrange $astray 0 4]"
    if {[dict exists $target pin_count]} {
        verdict [expr {[dict size $pins] == [dict get $target pin_count]}] pin_count \
            "[dict size $pins] signal pins, target [dict get $target pin_count]"
    }
    lassign [lindex [dict get $pins clk] 0 1] clk_xlo - clk_xhi
    set offset [expr {abs(($clk_xlo + $clk_xhi) / 2 - ($die_xlo + $die_xhi) / 2)}]
    verdict [expr {$offset <= 0.05 * ($die_xhi - $die_xlo)}] clock_pin \
        [format "clk %.1f um from the middle of the edge" $offset]

    # side that a macro's signal pins face
    proc pin_side {macro} {
        lassign [box_um [$macro getBBox]] xlo ylo xhi yhi
        set pin_x {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [box_um [$iterm getBBox]] pxlo - pxhi -
                lappend pin_x [expr {($pxlo + $pxhi) / 2}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
        expr {$mean > ($xlo + $xhi) / 2 ? "east" : "west"}
    }

    if {[dict exists $target banks]} {

        # store banks, each at its place and turned so that its pins face the channel
        set banks [dict get $target banks]
        set placed {}
        set found {}
        set wrong 0
        foreach macro $macros {
            set name [$macro getName]
            if {[[$macro getMaster] getName] ne [dict get $target bank_master]
                || ![regexp {store_bank\\?\[(\d+)\\?\]} $name -> bank] || ![dict exists $banks $bank]} {
                lappend found "$name, no store bank"
                incr wrong
                continue
            }
            lassign [box_um [$macro getBBox]] xlo ylo xhi yhi
            dict set placed $bank [list $xlo $xhi]
            set orientation [$macro getOrient]
            set side [pin_side $macro]
            lappend found [format "bank %s %s at (%.3f, %.3f) with pins %s" $bank $orientation $xlo $ylo $side]
            if {$orientation ne [dict get $banks $bank orientation] || $side ne [dict get $banks $bank pins]
                || abs($xlo - [dict get $banks $bank x]) > 0.0005 || abs($ylo - [dict get $banks $bank y]) > 0.0005} {
                incr wrong
            }
        }
        set expected {}
        dict for {bank want} $banks {
            lappend expected [format "bank %s %s at (%.3f, %.3f) with pins %s" \
                $bank [dict get $want orientation] [dict get $want x] [dict get $want y] [dict get $want pins]]
        }
        verdict [expr {!$wrong && [dict size $placed] == [dict size $banks]}] macro_orientation \
            "[join [lsort $found] {, }]; target [join $expected {, }]"

        # channel between the banks' pin edges
        set spans [lsort -real -index 0 [dict values $placed]]
        set channel 0.0
        if {[llength $spans] == 2} {
            set channel [expr {[lindex $spans 1 0] - [lindex $spans 0 1]}]
        }
        set minimum [setting SLICE_CHANNEL_WIDTH]
        verdict [expr {abs($channel - [dict get $target channel]) < 0.0005
            && [string is double -strict $minimum] && $channel >= $minimum}] macro_channel \
            [format "%.3f um between the banks, target %.3f um and at least %s um" \
                $channel [dict get $target channel] $minimum]

    } else {

        # macro columns and the side that their pins face
        set columns {}
        foreach macro $macros {
            lassign [box_um [$macro getBBox]] xlo ylo xhi yhi
            dict lappend columns [format %.3f $xlo] [list [pin_side $macro] $xlo $xhi]
        }
        set sides {}
        foreach x [lsort -real [dict keys $columns]] {
            set members [dict get $columns $x]
            lappend sides [lsort -unique [lmap member $members { lindex $member 0 }]]
        }
        verdict [expr {$sides eq [dict get $target macro_pin_sides] && [llength $macros] == 8 \
            && [lsort -unique [lmap x [dict keys $columns] { llength [dict get $columns $x] }]] eq 2}] macro_orientation \
            "[llength $macros] macros in columns whose pins face $sides"
    }

    # scan chains
    set chain_count [dict get $target chains]
    set length_target ""
    if {[dict exists $target chain_length]} {
        set length [dict get $target chain_length]
        verdict [expr {[setting_equals SCAN_CHAINS $chain_count] && [setting_equals SCAN_MIN_LENGTH $length]
            && [setting_equals SCAN_MAX_LENGTH $length]}] scan_setting \
            "[setting SCAN_CHAINS] chains of [setting SCAN_MIN_LENGTH] to [setting SCAN_MAX_LENGTH] flops,\
            target $chain_count of $length"
        set length_target ", target $chain_count of $length"
    }
    set stitched [expr {[llength [scan_targets [scan_in_net 0]]] > 0}]
    if {!$stitched} {
        verdict [expr {!$stitched_required}] scan_chains "the chains are not stitched yet"
    } else {
        set lengths {}
        set broken {}
        set on_chain 0
        for {set chain 0} {$chain < $chain_count} {incr chain} {
            lassign [walk_chain [scan_in_net $chain]] flops end
            lappend lengths [llength $flops]
            incr on_chain [llength $flops]
            if {$end ne [list port "scan_out\[$chain\]"]} {
                lappend broken "chain $chain ends at $end"
            }
        }
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        set lengths_met [expr {$length_target eq "" || [lsort -unique $lengths] eq $length}]
        verdict [expr {![llength $broken] && $spread <= 1 && $on_chain == [llength $scan_flops] && $lengths_met}] \
            scan_chains "lengths $lengths for [llength $scan_flops] scan flops$length_target [lrange $broken 0 3]"
    }

} else {

    # outline
    set aspect [expr {($die_xhi - $die_xlo) / ($die_yhi - $die_ylo)}]
    verdict [expr {abs($aspect - [dict get $target aspect]) <= 0.01 * [dict get $target aspect]}] outline \
        [format "%.1f by %.1f um, aspect %.3f" [expr {$die_xhi - $die_xlo}] [expr {$die_yhi - $die_ylo}] $aspect]

    # pin sides
    set astray {}
    dict for {name shapes} $pins {
        set want ""
        foreach side {west east} {
            foreach pattern [dict get $target $side] {
                if {[string match $pattern $name]} {
                    set want $side
                }
            }
        }
        foreach shape $shapes {
            set edge [edge_of [lindex $shape 1]]
            if {$name eq "clk"} {
                lassign [lindex $shape 1] xlo ylo xhi yhi
                set reach [dict get $target clock_corner]
                set near [expr {$xhi >= $die_xhi - $reach * ($die_xhi - $die_xlo) \
                    && $yhi >= $die_yhi - $reach * ($die_yhi - $die_ylo)}]
                if {$edge ni {north east} || !$near} {
                    lappend astray "clk ($edge)"
                }
            } elseif {$want eq "" || $edge ne $want} {
                lappend astray "$name ($edge)"
            }
        }
    }
    verdict [expr {![llength $astray]}] pin_sides \
        "[dict size $pins] pins, [llength $astray] off their side [lrange $astray 0 4]"

    # slices in two rows of four, pins toward the spine
    set middle [expr {($die_ylo + $die_yhi) / 2}]
    set rows {}
    set facing {}
    foreach macro $macros {
        if {[[$macro getMaster] getName] ne "lgu_slice"} {
            continue
        }
        lassign [box_um [$macro getBBox]] xlo ylo xhi yhi
        set row [expr {$ylo >= $middle ? "north" : "south"}]
        dict lappend rows $row [list $xlo $xhi]
        set pin_y {}
        foreach iterm [$macro getITerms] {
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
                lassign [box_um [$iterm getBBox]] - pylo - pyhi
                lappend pin_y [expr {($pylo + $pyhi) / 2}]
            }
        }
        set mean [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
        set toward [expr {$mean < ($ylo + $yhi) / 2 ? "south" : "north"}]
        if {($row eq "north") != ($toward eq "south")} {
            lappend facing [$macro getName]
        }
    }
    set row_sizes [lmap row {north south} { expr {[dict exists $rows $row] ? [llength [dict get $rows $row]] : 0} }]
    verdict [expr {$row_sizes eq {4 4} && ![llength $facing]}] slice_placement \
        "rows of $row_sizes slices, [llength $facing] facing away from the spine [lrange $facing 0 3]"
    set widest 0.0
    dict for {row spans} $rows {
        set spans [lsort -real -index 0 $spans]
        for {set i 1} {$i < [llength $spans]} {incr i} {
            set widest [expr {max($widest, [lindex $spans $i 0] - [lindex $spans $i-1 1])}]
        }
    }
    verdict [expr {$widest <= [dict get $target slice_channel]}] slice_channels \
        [format "widest channel between slices %.2f um, target at most %.1f um" $widest [dict get $target slice_channel]]

    # keep-outs
    lassign [setting MACRO_PLACE_HALO] halo_x halo_y
    verdict [expr {$halo_x ne "" && $halo_y ne ""}] keepout_setting "slice halo $halo_x by $halo_y um"
    if {$halo_x ne "" && $halo_y ne ""} {
        set intruders [keepout_intruders $halo_x $halo_y]
        verdict [expr {![llength $intruders]}] keepout \
            "[llength $intruders] cells within the slice halo [lrange $intruders 0 4]"
    }

    # scan chains
    # A spare flop that a change put on the register block's chain belongs
    # to the block when its clock comes from the block's clock port.
    proc clock_port {flop} {
        set net [[$flop findITerm CLK] getNet]
        for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT"} {
                    return [$bterm getName]
                }
            }
            set next NULL
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    set inst [$driver getInst]
                    set input [$inst findITerm [expr {[regexp {^ICG} [[$inst getMaster] getName]] ? "CLK" : "A"}]]
                    if {$input ne "NULL"} {
                        set next [$input getNet]
                    }
                }
            }
            set net $next
        }
        return ""
    }
    proc in_fabric {flop} {
        global target
        set name [$flop getName]
        expr {[string match "[dict get $target fabric_unit].*" $name]
            || ([string match spare_* $name] && [clock_port $flop] eq [dict get $target fabric_clock])}
    }

    set chain_count [dict get $target chains]
    set fabric_chain [dict get $target fabric_chain]
    set stitched [expr {[llength [scan_targets [scan_in_net $fabric_chain]]] > 0}]
    set broken {}
    set lengths {}
    set on_chain 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set slice [expr {$chain / 4}]
        if {$slice < 8} {
            set want [list block u_slice$slice "scan_in\[[expr {$chain % 4}]\]"]
            if {[scan_targets [scan_in_net $chain]] ne [list $want]} {
                lappend broken "scan_in\[$chain\] misses u_slice$slice"
            }
            set source [[$block findInst u_slice$slice] findITerm "scan_out\[[expr {$chain % 4}]\]"]
            if {$source eq "NULL" || [scan_targets [$source getNet]] ne [list [list port "scan_out\[$chain\]"]]} {
                lappend broken "scan_out\[$chain\] misses u_slice$slice"
            }
            continue
        }
        if {!$stitched} {
            continue
        }
        lassign [walk_chain [scan_in_net $chain]] flops end
        lappend lengths [llength $flops]
        incr on_chain [llength $flops]
        if {$end ne [list port "scan_out\[$chain\]"]} {
            lappend broken "chain $chain ends at $end"
        }
        set fabric [llength [lmap flop $flops { expr {[in_fabric $flop] ? 1 : [continue]} }]]
        if {($chain == $fabric_chain) != ($fabric == [llength $flops])} {
            lappend broken "chain $chain mixes the register block with the core"
        }
    }
    verdict [expr {![llength $broken]}] slice_chains \
        "chains 0 to 31 pass through the slices [lrange $broken 0 3]"
    if {!$stitched} {
        verdict [expr {!$stitched_required}] scan_chains "the top's chains are not stitched yet"
    } else {
        verdict [expr {![llength $broken] && $on_chain == [llength $scan_flops]}] scan_chains \
            "top chains of $lengths flops for [llength $scan_flops] scan flops"
    }
}

puts "$passed passed, $failed failed"
if {$failed} {
    exit 1
}
