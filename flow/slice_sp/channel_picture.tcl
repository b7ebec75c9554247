# picture of the store channel of the routed slice
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_def $::env(DEF)

# the channel between the banks' pin edges and a margin around it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend banks [$inst getBBox]
    }
}
if {[llength $banks] != 2} {
    error "expected two banks in $::env(DEF), found [llength $banks]"
}
set west [expr {min([[lindex $banks 0] xMax], [[lindex $banks 1] xMax])}]
set east [expr {max([[lindex $banks 0] xMin], [[lindex $banks 1] xMin])}]
set bottom [[lindex $banks 0] yMin]
set top [[lindex $banks 0] yMax]
set margin [expr {4.0 * $dbu}]
set area [list [expr {($west - $margin) / $dbu}] [expr {($bottom - 3 * $margin) / $dbu}] \
    [expr {($east + $margin) / $dbu}] [expr {($top + $margin / 4) / $dbu}]]

save_image -area $area -width 560 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    -display_option [list Instances/Physical/Fill\ cell false] \
    $::env(IMAGE)
