# utilization of the fixed core
# Flops are counted at the area of their scan twins, because the scan
# swap comes after the floorplan.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

set cell_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQN} $name]} {
        set twin [[ord::get_db] findMaster [regsub {^DFFHQN} $name SDFH]]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        set macro_width [expr {double([$master getWidth]) / $dbu}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
        incr macros
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$macros != 2} {
    utl::error FLW 901 "expected the store's two banks, found $macros macros"
}

# core fixed at the RTL freeze
set width $::env(SLICE_CORE_WIDTH)
set height $::env(SLICE_CORE_HEIGHT)
if {abs($width / $site_width / 2 - round($width / $site_width / 2)) > 1e-6
    || abs($height / $row_height - round($height / $row_height)) > 1e-6} {
    utl::error FLW 906 "core $width x $height um is not a whole number of site pairs and rows"
}
if {$width < 2 * $macro_width + $::env(SLICE_CHANNEL_WIDTH)} {
    utl::error FLW 903 [format "core width %.2f um leaves less than %.1f um between the banks" \
        $width $::env(SLICE_CHANNEL_WIDTH)]
}
if {$height < $macro_height + 10 * $row_height} {
    utl::error FLW 904 "core height $height leaves no room below the banks"
}

set margin $::env(CORE_MARGIN)
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 \
    [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]

# utilization at the floorplan
set utilization [expr {($cell_area + $macro_area) / ($width * $height)}]
utl::info FLW 902 [format "slice core %.3f x %.3f um: cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $width $height $cell_area $macro_area [expr {100 * $utilization}]]
if {$utilization < $::env(SLICE_UTILIZATION_MIN) || $utilization > $::env(SLICE_UTILIZATION_MAX)} {
    utl::error FLW 905 [format "utilization %.2f%% lies outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
        [expr {100 * $::env(SLICE_UTILIZATION_MIN)}] [expr {100 * $::env(SLICE_UTILIZATION_MAX)}]]
}
