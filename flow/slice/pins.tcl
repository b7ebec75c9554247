# slice pins on the south edge
# West to east in the order of the data: broadcast and weight inputs,
# result and rank outputs, then scan, with the clock at the middle.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_xlo [expr {double([$die xMin]) / $dbu}]
set die_xhi [expr {double([$die xMax]) / $dbu}]
set die_ylo [expr {double([$die yMin]) / $dbu}]
set core_xlo [expr {double([$core xMin]) / $dbu}]

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return [lsort -dictionary -unique $names]
}

set sequence [concat \
    [port_names rst_n] \
    [port_names {bc_*}] \
    [port_names {wt_*}] \
    [port_names {ro_*}] \
    [port_names {rk_*}] \
    [port_names {scan_*}]]
set placed [concat $sequence clk]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        utl::error FLW 911 "port [get_full_name $port] has no place in the pin order"
    }
}

# free M5 tracks
# Pins stand on the M5 track grid, or the router cannot reach them.
# Tracks under the M5 supply straps are left out, so that every pin can
# leave the edge straight on its own layer.
set layer [[ord::get_db_tech] findLayer M5]
set pitch [expr {double([$layer getPitchX]) / $dbu}]
set width [expr {double([$layer getWidth]) / $dbu}]
set strap_pitch $::env(PDN_M5_PITCH)
set strap_start [expr {$core_xlo + $::env(PDN_M5_OFFSET) - 0.1}]
set strap_end [expr {$strap_start + 2 * $::env(PDN_M5_WIDTH) + $::env(PDN_M5_SPACING) + 0.2}]
set track_origin [expr {double([lindex [[$block findTrackGrid $layer] getGridX] 0]) / $dbu}]
set tracks {}
set edge_gap 2.0
set first [expr {$track_origin + ceil(($die_xlo + $edge_gap - $track_origin) / $pitch) * $pitch}]
for {set x $first} {$x < $die_xhi - $edge_gap} {set x [expr {$x + $pitch}]} {
    set phase [expr {fmod($x - $core_xlo + $strap_pitch, $strap_pitch) + $core_xlo}]
    if {$phase >= $strap_start && $phase <= $strap_end} {
        continue
    }
    lappend tracks $x
}

# spread evenly, clock slot nearest the middle
set count [expr {[llength $sequence] + 1}]
if {$count > [llength $tracks]} {
    utl::error FLW 912 "$count pins for [llength $tracks] free tracks"
}
set slots {}
for {set i 0} {$i < $count} {incr i} {
    lappend slots [lindex $tracks [expr {int(round($i * ([llength $tracks] - 1.0) / ($count - 1)))}]]
}
set middle [expr {($die_xlo + $die_xhi) / 2}]
set clock_slot 0
foreach x $slots index [lsearch -all $slots *] {
    if {abs($x - $middle) < abs([lindex $slots $clock_slot] - $middle)} {
        set clock_slot $index
    }
}
set clock_x [lindex $slots $clock_slot]
set slots [lreplace $slots $clock_slot $clock_slot]

set pin_length 0.4
set y [expr {$die_ylo + $pin_length / 2}]
place_pin -pin_name clk -layer M5 -location [list $clock_x $y] -pin_size [list $width $pin_length]
foreach name $sequence x $slots {
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list $width $pin_length]
}
utl::info FLW 913 "placed [llength $sequence] pins and clk on the south edge, clk at x = $clock_x"
