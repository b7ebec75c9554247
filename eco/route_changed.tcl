# routing of the changed nets alone
# A scratch session on the edited layout. Every other net near the change
# becomes special, its wire turned into special wire that the router takes
# as fixed, and nets far from it lose their wire. Each changed net loses its
# wire below the held layers. What it has on them goes to a special net of
# its own, as fixed metal, but for the lower landing of each via down from
# it, which becomes a temporary pin of the net, so that the router joins the
# held wire again. A held piece with two vias down is then joined twice,
# which closes a ring through it; the alternative, a via landing left alone,
# breaks the minimum area of the layer below. The routed nets are written out and spliced into the
# released layout with their held wire.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(ECO_EDITED_DEF)

set block [ord::get_db_block]
set tech [$block getTech]
set dbu [$block getDbUnitsPerMicron]
set work $::env(ECO_WORK)
set top_layer $::env(ECO_TOP_LAYER)
set bottom_layer $::env(ECO_BOTTOM_LAYER)
set held_level [[$tech findLayer $::env(ECO_HELD_LAYER)] getRoutingLevel]

set routed {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
    set name [lindex [split $line \t] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 984 "no net $name in the edited layout"
    }
    lappend routed $net
}
close $list
set routed_names [lmap net $routed {$net getName}]

# window of the change: its pins and a margin
set margin [expr {$::env(ECO_WINDOW_MARGIN_UM) * $dbu}]
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach net $routed {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    if {[$net getWire] ne "NULL"} {
        lappend boxes [[$net getWire] getBBox]
    }
    foreach box $boxes {
        set x_low [expr {min($x_low, [$box xMin])}]
        set y_low [expr {min($y_low, [$box yMin])}]
        set x_high [expr {max($x_high, [$box xMax])}]
        set y_high [expr {max($y_high, [$box yMax])}]
    }
}
set x_low [expr {$x_low - $margin}]
set y_low [expr {$y_low - $margin}]
set x_high [expr {$x_high + $margin}]
set y_high [expr {$y_high + $margin}]
utl::info FLW 985 [format "window (%.1f, %.1f) to (%.1f, %.1f) um" [expr {$x_low / $dbu}] [expr {$y_low / $dbu}] \
    [expr {$x_high / $dbu}] [expr {$y_high / $dbu}]]

set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]

proc shape_level {shape} {
    if {[$shape isVia]} {
        return [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    }
    return [[$shape getTechLayer] getRoutingLevel]
}

proc via_of {shape} {
    if {[$shape getTechVia] ne "NULL"} {
        return [$shape getTechVia]
    }
    return [$shape getVia]
}

proc via_boxes {via x y} {
    set result {}
    foreach box [$via getBoxes] {
        lappend result [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
    return $result
}

# changed nets with held wire
# The lower landing of every via down from the held layers is a pin.
set pins_made 0
foreach net $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set held_boxes {}
    set downs {}
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[shape_level $shape] < $held_level} {
            continue
        }
        if {[$shape isVia]} {
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set boxes [via_boxes [via_of $shape] $x $y]
            if {[[[via_of $shape] getBottomLayer] getRoutingLevel] == $held_level - 1} {
                lappend downs [llength $held_boxes]
            }
            lappend held_boxes $boxes
        } else {
            lappend held_boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
    }
    odb::dbWire_destroy $wire
    if {[llength $held_boxes] == 0} {
        continue
    }

    set holder [odb::dbNet_create $block "eco_held_[$net getName]"]
    $holder setSpecial
    set swire [odb::dbSWire_create $holder ROUTED]
    set pin_boxes {}
    set cut_boxes {}
    foreach index $downs {
        foreach box [lindex $held_boxes $index] {
            set level [[lindex $box 0] getRoutingLevel]
            if {$level == $held_level - 1} {
                lappend pin_boxes $box
            } elseif {$level == 0} {
                lappend cut_boxes $box
            }
        }
    }
    if {[llength $downs] == 0} {
        utl::error FLW 988 "the held wire of [$net getName] has no via down to the routed layers"
    }
    foreach boxes $held_boxes {
        foreach box $boxes {
            if {$box in $pin_boxes || $box in $cut_boxes} {
                continue
            }
            lassign $box layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    foreach box $pin_boxes {
        lassign $box layer x1 y1 x2 y2
        set bterm [odb::dbBTerm_create $net "eco_pin_[incr pins_made]"]
        $bterm setIoType INOUT
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus FIRM
    }
}
utl::info FLW 989 "$pins_made temporary pins join held pieces of the changed nets"

# other nets near the change, held as special wire
set held 0
set held_shapes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getName] in $routed_names} {
        continue
    }
    set wire [$net getWire]
    $net setSpecial
    if {$wire eq "NULL"} {
        continue
    }
    set box [$wire getBBox]
    if {[$box xMax] >= $x_low && [$box xMin] <= $x_high && [$box yMax] >= $y_low && [$box yMin] <= $y_high} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                odb::dbSBox_create $swire [via_of $shape] $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr held_shapes
        }
        incr held
    }
    odb::dbWire_destroy $wire
}
utl::info FLW 986 "$held nets held as special wire with $held_shapes shapes"

# route
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
global_route -guide_file $work/route.guide -verbose
# A further call goes on from the wires of the last one.
set calls 0
while 1 {
    file delete $work/route_drc.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $work/route_drc.rpt -verbose 0 -or_seed $::env(ECO_ROUTE_SEED) {*}$::env(ECO_ROUTE_ARGS)
    incr calls
    set report [open $work/route_drc.rpt]
    set left [regexp -all -line {^violation type:} [read $report]]
    close $report
    utl::info FLW 990 "detailed route call $calls leaves $left violations"
    if {$left == 0 || $calls == 4} {
        break
    }
}
write_def $work/routed.def
if {$left != 0} {
    utl::error FLW 991 "$left violations left after $calls calls, see $work/route_drc.rpt"
}

set unrouted {}
foreach net $routed {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 987 "[llength $unrouted] changed nets have no wire: [join $unrouted {, }]"
}
