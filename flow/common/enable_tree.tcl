# scan enable tree by location
# The buffers that placement and repair leave on the enable are replaced by
# a balanced tree, in which every sink sits behind the same number of
# buffers. Its cells are left free for the later repairs.
set block [ord::get_db_block]
set db [ord::get_db]

proc enable_tree_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc enable_tree_kind {master} {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || $cell eq ""} {
        return ""
    }
    if {[$cell is_buffer]} {
        return buffer
    }
    if {[$cell is_inverter]} {
        return inverter
    }
    return ""
}

proc enable_tree_pin {master direction} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
            return [$mterm getName]
        }
    }
    return ""
}

# loads of a net through buffers and inverters
# Sinks are scan enable pins (SE) and the pins of hardened blocks. The
# result holds the cells passed and each sink with its level.
proc enable_tree_walk {net port} {
    set cells {}
    set sinks {}
    set seen [dict create]
    set frontier [list $net 0 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net inversions level} $frontier {
            if {[dict exists $seen [$net getId]]} {
                continue
            }
            dict set seen [$net getId] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] ne $port} {
                    utl::error FLW 948 "the $port tree reaches port [$bterm getName] by net [$net getName]"
                }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set kind [enable_tree_kind $master]
                if {$kind ne ""} {
                    lappend cells $inst
                    set output [[$inst findITerm [enable_tree_pin $master OUTPUT]] getNet]
                    if {$output ne "NULL"} {
                        lappend next $output [expr {$inversions + ($kind eq "inverter")}] [expr {$level + 1}]
                    }
                } elseif {[$master isBlock] || [[$iterm getMTerm] getName] eq "SE"} {
                    if {$inversions % 2} {
                        utl::error FLW 946 "[$inst getName]/[[$iterm getMTerm] getName] takes $port inverted"
                    }
                    lappend sinks [list $iterm $level]
                } else {
                    utl::error FLW 944 "[$inst getName] ([$master getName]) on the $port tree is neither a buffer nor an inverter"
                }
            }
        }
        set frontier $next
    }
    return [list $cells $sinks]
}

proc enable_tree_centre {members} {
    set x_low [lindex $members 0 1]
    set x_high $x_low
    set y_low [lindex $members 0 2]
    set y_high $y_low
    foreach member $members {
        lassign $member - x y
        set x_low [expr {min($x_low, $x)}]
        set x_high [expr {max($x_high, $x)}]
        set y_low [expr {min($y_low, $y)}]
        set y_high [expr {max($y_high, $y)}]
    }
    return [list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}] \
        [expr {$x_high - $x_low}] [expr {$y_high - $y_low}]]
}

# halves across the longer side until every part has at most limit
# members within a half perimeter of reach
proc enable_tree_split {members limit reach} {
    set count [llength $members]
    lassign [enable_tree_centre $members] - - width height
    if {$count == 1 || ($count <= $limit && $width + $height <= $reach)} {
        return [list $members]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis [lsort -integer -index 0 $members]]
    set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
    set first [expr {$count * ($parts / 2) / $parts}]
    return [concat [enable_tree_split [lrange $sorted 0 [expr {$first - 1}]] $limit $reach] \
        [enable_tree_split [lrange $sorted $first end] $limit $reach]]
}

# nearest site of a row outside the unit guides, as lower left corner
proc enable_tree_spot {x y rows row_ys guides width height} {
    set best {}
    set best_cost inf
    set count [llength $row_ys]
    set low 0
    set high $count
    while {$low < $high} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex $row_ys $middle] + $height / 2 < $y} {
            set low [expr {$middle + 1}]
        } else {
            set high $middle
        }
    }
    set below [expr {$low - 1}]
    set above $low
    while {$below >= 0 || $above < $count} {
        set candidates {}
        foreach index [list $below $above] {
            if {$index >= 0 && $index < $count} {
                set row_y [lindex $row_ys $index]
                if {abs($row_y + $height / 2 - $y) < $best_cost} {
                    lappend candidates $row_y
                }
            }
        }
        if {![llength $candidates]} {
            break
        }
        foreach row_y $candidates {
            foreach row [dict get $rows $row_y] {
                lassign $row row_low row_high site orient
                if {$row_high - $row_low < $width} {
                    continue
                }
                set spots [list [expr {$x - $width / 2}]]
                foreach guide $guides {
                    lassign $guide guide_x_low guide_y_low guide_x_high guide_y_high
                    if {$row_y < $guide_y_high && $row_y + $height > $guide_y_low} {
                        lappend spots [expr {$guide_x_low - $width}] $guide_x_high
                    }
                }
                foreach spot $spots {
                    set spot [expr {$row_low + round(double($spot - $row_low) / $site) * $site}]
                    set spot [expr {min(max($spot, $row_low), $row_high - $width)}]
                    set cost [expr {abs($spot + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
                    if {$cost >= $best_cost} {
                        continue
                    }
                    set in_guide 0
                    foreach guide $guides {
                        lassign $guide guide_x_low guide_y_low guide_x_high guide_y_high
                        if {$spot < $guide_x_high && $spot + $width > $guide_x_low
                            && $row_y < $guide_y_high && $row_y + $height > $guide_y_low} {
                            set in_guide 1
                            break
                        }
                    }
                    if {!$in_guide} {
                        set best [list $spot $row_y $orient]
                        set best_cost $cost
                    }
                }
            }
        }
        incr below -1
        incr above
    }
    if {![llength $best]} {
        utl::error FLW 937 "no free row for a scan enable buffer near ($x, $y)"
    }
    return $best
}

# settings
set port_name [enable_tree_setting ENABLE_TREE_PORT scan_en]
set fanout [enable_tree_setting ENABLE_TREE_FANOUT 10]
set reach [ord::microns_to_dbu [enable_tree_setting ENABLE_TREE_REACH 30]]
set buffer_name [enable_tree_setting ENABLE_TREE_BUFFER BUFx8_ASAP7_75t_R]
set buffer_master [$db findMaster $buffer_name]
if {$buffer_master eq "NULL" || [enable_tree_kind $buffer_master] ne "buffer"} {
    utl::error FLW 947 "$buffer_name is not a buffer of the libraries"
}
set buffer_input [enable_tree_pin $buffer_master INPUT]
set buffer_output [enable_tree_pin $buffer_master OUTPUT]
set buffer_width [$buffer_master getWidth]
set buffer_height [$buffer_master getHeight]

# present tree
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    utl::error FLW 943 "no port $port_name for the scan enable tree"
}
set port_net [$port getNet]
set tree_cells {}
set reached {}
if {$port_net ne "NULL"} {
    lassign [enable_tree_walk $port_net $port_name] tree_cells reached
}
set old_depth 0
set reached_pins [dict create]
foreach sink $reached {
    lassign $sink iterm level
    dict set reached_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
    set old_depth [expr {max($old_depth, $level)}]
}

# every scan enable pin and every block pin of that name must be reached
set expected {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm $port_name]
    } else {
        set iterm [$inst findITerm SE]
    }
    if {$iterm eq "NULL"} {
        continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    if {![dict exists $reached_pins $pin]} {
        utl::error FLW 945 "$pin is not reached from $port_name through buffers and inverters"
    }
    lappend expected $pin
}
if {![llength $expected]} {
    utl::error FLW 938 "no scan enable pin to drive from $port_name"
}

# The port keeps its own buffer, the one load of the port net, if it has
# one.
set port_buffer NULL
if {$port_net ne "NULL"} {
    set port_loads {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend port_loads $iterm
        }
    }
    if {[llength $port_loads] == 1} {
        set inst [[lindex $port_loads 0] getInst]
        if {[enable_tree_kind [$inst getMaster]] eq "buffer"} {
            set port_buffer $inst
        }
    }
}

# rows and unit guides
# Rows are cut around the blocks, and the guides are closed to cells that
# are not their members, so the buffers go to the free rows beside them.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] \
        [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $rows]]
set guides {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# port buffer position, the root of the tree
if {$port_buffer ne "NULL"} {
    set box [$port_buffer getBBox]
    set root_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set root_y [expr {([$box yMin] + [$box yMax]) / 2}]
} else {
    set box [$port getBBox]
    set root_spot [enable_tree_spot [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $rows $row_ys $guides $buffer_width $buffer_height]
    set root_x [expr {[lindex $root_spot 0] + $buffer_width / 2}]
    set root_y [expr {[lindex $root_spot 1] + $buffer_height / 2}]
}

# sinks in name order, so that a second run builds the same tree
set sinks {}
set cell_members {}
set block_groups {}
foreach pin [lsort $expected] {
    set iterm [dict get $reached_pins $pin]
    lassign [$iterm getAvgXY] - x y
    set index [llength $sinks]
    lappend sinks $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend block_groups [list [list $index $x $y]]
    } else {
        lappend cell_members [list $index $x $y]
    }
}

# A buffer above the first level moves from the centre of its group toward
# the port buffer by what its group leaves of the reach, less for a fuller
# group, whose wire adds to a larger load. Nodes far from the port so reach
# it in steps, and every sink keeps the same number of buffers.
proc enable_tree_level {groups limit reach root rows row_ys guides width height} {
    set nodes {}
    foreach group $groups {
        lassign [enable_tree_centre $group] x y group_width group_height
        if {[llength $root]} {
            lassign $root root_x root_y
            set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
            set free [expr {max(0, $reach - $group_width - $group_height)}]
            set step [expr {min($distance, $free * ($limit - [llength $group]) / max(1, $limit - 1))}]
            if {$distance > 0} {
                set x [expr {round($x + ($root_x - $x) * double($step) / $distance)}]
                set y [expr {round($y + ($root_y - $y) * double($step) / $distance)}]
            }
        }
        lassign [enable_tree_spot $x $y $rows $row_ys $guides $width $height] spot_x spot_y orient
        set children {}
        foreach member $group {
            lappend children [lindex $member 0]
        }
        lappend nodes [list [expr {$spot_x + $width / 2}] [expr {$spot_y + $height / 2}] \
            $spot_x $spot_y $orient $children]
    }
    return $nodes
}
# Each block pin gets a buffer of its own next to it, so that the net into
# the block is short and gives the router's crosstalk check nothing to cure.
set groups [concat $block_groups [enable_tree_split $cell_members $fanout $reach]]
set levels [list [enable_tree_level $groups $fanout $reach {} $rows $row_ys $guides \
    $buffer_width $buffer_height]]

# upper levels, until the port buffer can drive the last one
while {1} {
    set nodes {}
    set index 0
    foreach node [lindex $levels end] {
        lappend nodes [list $index {*}[lrange $node 0 1]]
        incr index
    }
    lassign [enable_tree_centre [concat $nodes [list [list - $root_x $root_y]]]] - - width height
    if {[llength $nodes] <= $fanout && $width + $height <= $reach} {
        break
    }
    if {[llength $levels] > 64} {
        utl::error FLW 936 "the scan enable tree does not close on the port buffer"
    }
    lappend levels [enable_tree_level [enable_tree_split $nodes $fanout $reach] $fanout $reach \
        [list $root_x $root_y] $rows $row_ys $guides $buffer_width $buffer_height]
}

# longest group wire, as half perimeter of the driver and its loads
set longest 0
set members {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend members [list $x $y]
}
foreach nodes $levels {
    foreach node $nodes {
        lassign $node x y - - - children
        set pins [list [list - $x $y]]
        foreach child $children {
            lappend pins [list - {*}[lindex $members $child]]
        }
        lassign [enable_tree_centre $pins] - - width height
        set longest [expr {max($longest, $width + $height)}]
    }
    set members {}
    foreach node $nodes {
        lappend members [lrange $node 0 1]
    }
}
foreach member $members {
    lassign $member x y
    set longest [expr {max($longest, abs($x - $root_x) + abs($y - $root_y))}]
}

# old tree out
set old_nets [dict create]
set removed 0
foreach inst $tree_cells {
    if {$inst eq $port_buffer} {
        continue
    }
    incr removed
    set net [[$inst findITerm [enable_tree_pin [$inst getMaster] OUTPUT]] getNet]
    if {$net ne "NULL"} {
        dict set old_nets [$net getName] $net
    }
    odb::dbInst_destroy $inst
}
if {$port_buffer ne "NULL"} {
    set output [$port_buffer findITerm [enable_tree_pin [$port_buffer getMaster] OUTPUT]]
    set net [$output getNet]
    if {$net ne "NULL"} {
        $output disconnect
        dict set old_nets [$net getName] $net
    }
}
foreach iterm $sinks {
    $iterm disconnect
}
dict for {name net} $old_nets {
    odb::dbNet_destroy $net
}

# new tree, level 0 being the port buffer
proc enable_tree_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        utl::error FLW 935 "net $name already exists"
    }
    return $net
}
if {$port_buffer eq "NULL"} {
    if {$port_net eq "NULL"} {
        set port_net [enable_tree_net $block $port_name]
        $port connect $port_net
    }
    set port_buffer [odb::dbInst_create $block $buffer_master scan_enable_buffer_0_0]
    if {$port_buffer eq "NULL"} {
        utl::error FLW 935 "cell scan_enable_buffer_0_0 already exists"
    }
    lassign $root_spot spot_x spot_y orient
    $port_buffer setOrient $orient
    $port_buffer setLocation $spot_x $spot_y
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm $buffer_input] connect $port_net
}
set root_net [enable_tree_net $block scan_enable_0_0]
[$port_buffer findITerm [enable_tree_pin [$port_buffer getMaster] OUTPUT]] connect $root_net

set depth [llength $levels]
set parents {}
foreach node [lindex $levels end] {
    lappend parents $root_net
}
set counts {}
for {set level 1} {$level <= $depth} {incr level} {
    set nodes [lindex $levels end-[expr {$level - 1}]]
    set nets {}
    set index 0
    foreach node $nodes parent $parents {
        set name scan_enable_buffer_${level}_$index
        set inst [odb::dbInst_create $block $buffer_master $name]
        if {$inst eq "NULL"} {
            utl::error FLW 935 "cell $name already exists"
        }
        lassign $node - - spot_x spot_y orient
        $inst setOrient $orient
        $inst setLocation $spot_x $spot_y
        $inst setPlacementStatus PLACED
        [$inst findITerm $buffer_input] connect $parent
        set net [enable_tree_net $block scan_enable_${level}_$index]
        [$inst findITerm $buffer_output] connect $net
        lappend nets $net
        incr index
    }
    lappend counts $index

    # nets of the level below, one per child
    set parents {}
    if {$level < $depth} {
        set below [lindex $levels end-$level]
        set parents [lrepeat [llength $below] NULL]
    }
    foreach node $nodes net $nets {
        foreach child [lindex $node 5] {
            if {$level < $depth} {
                lset parents $child $net
            } else {
                [lindex $sinks $child] connect $net
            }
        }
    }
}

# the new cells' supply pins
global_connect

# every sink reached at the same level
lassign [enable_tree_walk $port_net $port_name] - reached
set levels_reached [dict create]
foreach sink $reached {
    dict incr levels_reached [lindex $sink 1]
}
if {[llength $reached] != [llength $sinks] || [dict size $levels_reached] != 1} {
    utl::error FLW 934 "the rebuilt $port_name tree reaches [llength $reached] of [llength $sinks]\
        sinks, at levels [lsort -integer [dict keys $levels_reached]]"
}

utl::info FLW 949 "$port_name tree: [llength $sinks] sinks, $removed cells up to $old_depth deep\
    replaced by [tcl::mathop::+ {*}$counts] $buffer_name in $depth levels below the\
    port buffer ([join $counts { }] from the port down), longest group wire\
    [format %.1f [ord::dbu_to_microns $longest]] um"
