set root [file normalize [file join [file dirname [info script]] ..]]
set platform $root/build/platform/asap7
set slice_lef $root/build/slice/lgu_slice.lef
if {[info exists ::env(BUMP_SLICE_LEF)]} {
    set slice_lef $::env(BUMP_SLICE_LEF)
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $slice_lef
read_def $::env(BUMP_DEF)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
# bump model
# Each rail's bumps stand on a 40 um grid, VDD from (30, 30) um and VSS from
# (10, 10) um. A 16 um pad feeds every M9 strap of its own net that lies
# wholly under it, at points 4 um apart along the strap.
set bump_pitch 40.0
set pad_size 16.0
set point_step 4.0
set bump_origin {VDD {30.0 30.0} VSS {10.0 10.0}}

set die [$block getDieArea]
set die_width [expr {[$die xMax] / $dbu}]
set die_height [expr {[$die yMax] / $dbu}]
set half [expr {$pad_size / 2}]

set output [open $::env(BUMP_OUTPUT) w]
puts $output "# written by scripts/bump_sources.tcl from the engine's layout"
puts $output "\[power\]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
                lappend straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
                    [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
            }
        }
    }
    lassign [dict get $bump_origin $name] x0 y0
    set points {}
    set pads 0
    for {set x $x0} {$x + $half <= $die_width} {set x [expr {$x + $bump_pitch}]} {
        for {set y $y0} {$y + $half <= $die_height} {set y [expr {$y + $bump_pitch}]} {
            set fed 0
            foreach strap $straps {
                lassign $strap xlo ylo xhi yhi
                if {$xlo < $x - $half || $xhi > $x + $half || $ylo > $y - $half || $yhi < $y + $half} {
                    continue
                }
                set middle [expr {($xlo + $xhi) / 2}]
                for {set point [expr {$y - $half}]} {$point <= $y + $half} {set point [expr {$point + $point_step}]} {
                    lappend points [format {["M9", %.3f, %.3f]} $middle $point]
                }
                incr fed
            }
            if {!$fed} {
                error "$name bump at $x $y has no M9 strap of its net under it"
            }
            incr pads
        }
    }
    puts "$name: $pads bumps, [llength $points] feed points"
    puts $output "sources.$name = \[\n    [join [lsort -dictionary $points] ",\n    "],\n\]"
}
close $output
