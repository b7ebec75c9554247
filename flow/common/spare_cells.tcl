# spare cells for metal-only changes
# Gates, ties and tie nets are dont_touch so that repair keeps them. The
# flops stay free, because a dont_touch register stops the tree builder
# (ODB-0370), and they stay off the scan chains.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set group_count $::env(SPARE_GROUPS)
set masters [lmap name $::env(SPARE_CELLS) {$db findMaster $name}]
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
foreach master [concat $masters [list $tie_master]] name [concat $::env(SPARE_CELLS) [list $::env(SPARE_TIE_CELL)]] {
    if {$master eq "NULL"} {
        utl::error FLW 991 "no master $name for the spare cells"
    }
}
set group_width [$tie_master getWidth]
foreach master $masters {
    incr group_width [$master getWidth]
}

# standard-cell area
set rows [$block getRows]
set keep_outs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend keep_outs [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    lappend keep_outs [$blockage getBBox]
}
set row_area 0.0
set x_low inf
set y_low inf
set x_high -inf
set y_high -inf
foreach row $rows {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
}

proc row_at {rows x y width} {
    foreach row $rows {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x + $width <= [$box xMax]} {
            return $row
        }
    }
    return NULL
}

proc overlaps {boxes x_low y_low x_high y_high} {
    foreach box $boxes {
        if {$x_low < [$box xMax] && $x_high > [$box xMin] && $y_low < [$box yMax] && $y_high > [$box yMin]} {
            return 1
        }
    }
    return 0
}

# grid
# The pitch starts at the square that gives each group an equal share of
# the rows and shrinks until enough points land on free rows. The groups
# then take evenly spaced points of those found.
set pitch [expr {sqrt($row_area / $group_count)}]
while 1 {
    set points {}
    set columns [expr {int(ceil(($x_high - $x_low) / $pitch))}]
    set lines [expr {int(ceil(($y_high - $y_low) / $pitch))}]
    set x_start [expr {$x_low + (($x_high - $x_low) - ($columns - 1) * $pitch) / 2}]
    set y_start [expr {$y_low + (($y_high - $y_low) - ($lines - 1) * $pitch) / 2}]
    for {set line 0} {$line < $lines} {incr line} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round($x_start + $column * $pitch - $group_width / 2)}]
            set y [expr {round($y_start + $line * $pitch)}]
            set row [row_at $rows $x $y $group_width]
            if {$row eq "NULL"} {
                continue
            }
            set row_box [$row getBBox]
            if {[overlaps $keep_outs $x [$row_box yMin] [expr {$x + $group_width}] [$row_box yMax]]} {
                continue
            }
            lappend points [list $row $x]
        }
    }
    if {[llength $points] >= $group_count} {
        break
    }
    set pitch [expr {$pitch * 0.97}]
    if {$pitch < $group_width} {
        utl::error FLW 993 "room for only [llength $points] of $group_count spare groups"
    }
}
set chosen {}
for {set index 0} {$index < $group_count} {incr index} {
    lappend chosen [lindex $points [expr {$index * [llength $points] / $group_count}]]
}

# guides
# A group inside a region joins its members, or the legalizer would move
# it out.
set guides {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend guides [list $box $group]
        }
    }
}

# groups
proc kind_of {master} {
    regexp {^([A-Z0-9]+?)x} [$master getName] -> kind
    return [string tolower $kind]
}
set counts [dict create]
set group 0
foreach point $chosen {
    lassign $point row x
    set row_box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
    set y [$row_box yMin]

    set tie [odb::dbInst_create $block $tie_master "spare_${group}_[kind_of $tie_master]"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tie_low"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    set members [list $tie]
    foreach master $masters {
        set name "spare_${group}_[kind_of $master]"
        set suffix 1
        while {[$block findInst $name] ne "NULL"} {
            set name "spare_${group}_[kind_of $master]_[incr suffix]"
        }
        set inst [odb::dbInst_create $block $master $name]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        lappend members $inst
    }

    set guide NULL
    foreach entry $guides {
        lassign $entry box region_group
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
            set guide $region_group
        }
    }
    foreach inst $members {
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [[$inst getMaster] getWidth]
        if {$guide ne "NULL"} {
            $guide addInst $inst
        }
        if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        dict incr counts [kind_of [$inst getMaster]]
    }
    $tie_net setDoNotTouch 1
    incr group
}

set total 0
dict for {kind count} $counts {
    incr total $count
}
utl::info FLW 992 [format "%d spare cells in %d groups at a pitch of %.2f um: %s" $total $group_count \
    [expr {$pitch / $dbu}] [join [lmap {kind count} $counts {format "%d %s" $count $kind}] {, }]]

# The stage's detailed placement legalizes the groups next.
global_connect
