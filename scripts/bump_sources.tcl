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
# Each rail's bumps stand on a 40 um grid, with VSS 20 um from VDD in x and y. A 16 um pad
# lands on the M9 strap of its own net, which takes feed points along the pad's length.
set bump_pitch 40.0
set pad_size 16.0
set point_step 4.0
set row_start {VDD 10.0 VSS 30.0}

set output [open $::env(BUMP_OUTPUT) w]
puts $output "# written by scripts/bump_sources.tcl from the engine's layout"
puts $output "\[power\]"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set points {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
                continue
            }
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set ylo [expr {[$wire yMin] / $dbu}]
            set yhi [expr {[$wire yMax] / $dbu}]
            for {set y [dict get $row_start $name]} {$y < $yhi} {set y [expr {$y + $bump_pitch}]} {
                for {set offset [expr {-$pad_size / 2}]} {$offset <= $pad_size / 2} {set offset [expr {$offset + $point_step}]} {
                    set point [expr {$y + $offset}]
                    if {$point >= $ylo && $point <= $yhi} {
                        lappend points [format {["M9", %.3f, %.3f]} $x $point]
                    }
                }
            }
        }
    }
    if {![llength $points]} {
        error "$name has no M9 strap"
    }
    puts $output "sources.$name = \[\n    [join [lsort -dictionary $points] ",\n    "],\n\]"
}
close $output
