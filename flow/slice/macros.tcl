# partial-sum store at the north edge
# Four 64-bit columns of two banks, bank 0 above bank 1. The pins are on
# one vertical edge, so the two middle columns stand back to back and the
# outer columns face inward, leaving two channels that each serve two
# columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set channel $::env(SLICE_CHANNEL_WIDTH)
set gap $::env(MACRO_GAP)

set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {col\D*(\d+)\D.*bank\D*(\d+)} [$inst getName] -> column bank]} {
        utl::error FLW 921 "macro [$inst getName] names no column and bank"
    }
    dict set macros $column $bank $inst
}
if {[dict size $macros] != 4} {
    utl::error FLW 922 "expected four macro columns, found [dict size $macros]"
}

set master [[dict get $macros 0 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_xlo [expr {double([$core xMin]) / $dbu}]
set core_xhi [expr {double([$core xMax]) / $dbu}]
set core_yhi [expr {double([$core yMax]) / $dbu}]

# channels and outer strips
# A strip beside an outer column must hold rows long enough for taps, or
# else the columns stand flush with the core edge and the channels take
# the width.
set halo $::env(MACRO_ROWS_HALO_X)
set core_width [expr {$core_xhi - $core_xlo}]
set strip [expr {($core_width - 4 * $macro_width - 2 * $channel - $gap) / 2}]
if {$strip < $::env(SLICE_MIN_ROW_LENGTH) + $halo} {
    set strip 0
    set channel [expr {($core_width - 4 * $macro_width - $gap) / 2}]
}
if {$channel < $::env(SLICE_MIN_ROW_LENGTH) + 2 * $halo} {
    utl::error FLW 923 "channels of [format %.2f $channel] um are too narrow for taps"
}
utl::info FLW 924 [format "macro channels %.2f um, outer strips %.2f um" $channel $strip]

# columns west to east
# R0 has the pins on the west edge and MY on the east edge. Corners are
# snapped down to the site in x and to the M4 pitch in y, so that the
# macro pins sit on M4 tracks and no macro crosses the core edge.
set site_width 0.054
set track_pitch 0.048
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
set west [expr {$core_xlo + $strip}]
set column_x [list \
    $west \
    [expr {$west + $macro_width + $channel}] \
    [expr {$west + 2 * $macro_width + $channel + $gap}] \
    [expr {$west + 3 * $macro_width + 2 * $channel + $gap}]]
set column_orient {MY R0 MY R0}

foreach column {0 1 2 3} {
    set x [snap_down [lindex $column_x $column] $core_xlo $site_width]
    set y [expr {$core_yhi}]
    foreach bank {0 1} {
        set inst [dict get $macros $column $bank]
        set y [snap_down [expr {$y - $macro_height - ($bank ? $gap : 0)}] 0 $track_pitch]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [lindex $column_orient $column] -exact
        $inst setPlacementStatus FIRM
    }
}
