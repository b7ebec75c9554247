# release 1.0's die and core
set ::env(DIE_AREA) $::env(SLICE_DIE_AREA)
set ::env(CORE_AREA) $::env(SLICE_CORE_AREA)

# utilization at the floorplan
# Flops are counted at the area of their scan twins, because the scan
# swap comes after this step.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQN} [$master getName]]} {
        set twin [[ord::get_db] findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign $::env(SLICE_CORE_AREA) x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
utl::info FLW 902 [format "slice core %.2f x %.2f um: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $cell_area $macro_area [expr {100 * $utilization}]]
if {$utilization < $::env(SLICE_UTILIZATION_MIN) || $utilization > $::env(SLICE_UTILIZATION_MAX)} {
    utl::error FLW 903 [format "utilization %.2f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $::env(SLICE_UTILIZATION_MIN)}] [expr {100 * $::env(SLICE_UTILIZATION_MAX)}]]
}
