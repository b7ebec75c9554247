# every row tapped
# The tap step passes over rows that are too short beside a macro, which
# would leave their wells untied.
set block [ord::get_db_block]
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lappend taps [$inst getBBox]
    }
}
set untapped {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set tapped 0
    foreach tap $taps {
        if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
            set tapped 1
            break
        }
    }
    if {!$tapped} {
        lappend untapped [$row getName]
    }
}
if {[llength $untapped]} {
    utl::error FLW 941 "[llength $untapped] rows have no tap, such as [lrange $untapped 0 4]"
}
utl::info FLW 942 "[llength [$block getRows]] rows, each with a tap"
