# partial-sum store at the north edge
# The two banks face each other across one channel: bank 0 in the west,
# mirrored (MY) so that its pins are on its east edge, and bank 1 in the
# east (R0). Both stand at the same height, so bit b of either bank is on
# the same M4 track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

set banks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    if {![regexp {store_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        utl::error FLW 921 "macro [$inst getName] names no store bank"
    }
    dict set banks $bank $inst
}
if {[lsort [dict keys $banks]] ne {0 1}} {
    utl::error FLW 922 "expected store banks 0 and 1, found [lsort [dict keys $banks]]"
}

set master [[dict get $banks 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]
set core_xlo [expr {double([$core xMin]) / $dbu}]
set core_xhi [expr {double([$core xMax]) / $dbu}]
set core_yhi [expr {double([$core yMax]) / $dbu}]

# channel and outer strips
# A strip outside a bank must hold rows long enough for taps, or else the
# banks stand flush with the core edges and the channel takes the width.
set halo $::env(MACRO_ROWS_HALO_X)
set channel $::env(SLICE_CHANNEL_WIDTH)
set core_width [expr {$core_xhi - $core_xlo}]
set strip [expr {($core_width - 2 * $macro_width - $channel) / 2}]
if {$strip < $::env(SLICE_MIN_ROW_LENGTH) + $halo} {
    set strip 0
}

# Corners are snapped to the site in x and to the M4 pitch in y, so that
# the pins sit on M4 tracks and no bank crosses the core edge.
set site_width 0.054
set track_pitch 0.048
proc snap_down {value origin step} {
    expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}
}
set west_x [snap_down [expr {$core_xlo + $strip}] $core_xlo $site_width]
set east_x [snap_down [expr {$core_xhi - $strip - $macro_width}] $core_xlo $site_width]
set y [snap_down [expr {$core_yhi - $macro_height}] 0 $track_pitch]
set channel [expr {$east_x - $west_x - $macro_width}]
if {$channel < $::env(SLICE_CHANNEL_WIDTH)} {
    utl::error FLW 923 [format "channel of %.2f um is narrower than %.1f um" $channel $::env(SLICE_CHANNEL_WIDTH)]
}

place_macro -macro_name [[dict get $banks 0] getName] -location [list $west_x $y] -orientation MY -exact
place_macro -macro_name [[dict get $banks 1] getName] -location [list $east_x $y] -orientation R0 -exact
foreach inst [dict values $banks] {
    $inst setPlacementStatus FIRM
}
utl::info FLW 924 [format "store channel %.3f um between x = %.3f and %.3f, outer strips %.2f um, banks from y = %.3f" \
    $channel [expr {$west_x + $macro_width}] $east_x $strip $y]

