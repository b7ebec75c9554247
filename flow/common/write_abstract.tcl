# abstract of a hardened level
# Every layer in use is blocked over the whole block, so the level above
# routes over it only on layers that the block leaves free.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set outline [$block getDieArea]

# supply pins on the top supply layer only
# The grid leaves slivers of its lower straps and rails at the outline as
# pin shapes too. They are dropped, so that the level above connects only
# to the top straps, and each strap is cut to the outline.
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    set shapes {}
    set top 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set top [expr {max($top, [$layer getRoutingLevel])}]
        }
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    set kept 0
    foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2
        if {[$layer getRoutingLevel] != $top} {
            continue
        }
        set x1 [expr {max($x1, [$outline xMin])}]
        set y1 [expr {max($y1, [$outline yMin])}]
        set x2 [expr {min($x2, [$outline xMax])}]
        set y2 [expr {min($y2, [$outline yMax])}]
        if {$x1 < $x2 && $y1 < $y2} {
            odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
            incr kept
        }
    }
    if {$kept == 0} {
        error "supply pin [$bterm getName] has no shape inside the outline"
    }
    $bpin setPlacementStatus FIRM
    puts "supply pin [$bterm getName]: $kept shapes on [[[ord::get_db_tech] findRoutingLayer $top] getName]"
    incr supplies
}
if {$supplies < 2} {
    error "$supplies supply pins in [$block getName]: the abstract needs both VDD and VSS"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF)
