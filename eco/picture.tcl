# picture of the change: the west end of the engine with the wires of the
# changed nets alone
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
set block [ord::get_db_block]

# only the changed nets keep their wire, in memory
set changed {}
set nets [open $::env(ECO_NETS)]
while {[gets $nets line] >= 0} {
    lappend changed [lindex [split $line \t] 0]
}
close $nets
foreach net [$block getNets] {
    if {[$net getName] ni $changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

save_image -width 900 -area {0 40 70 140} \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    $::env(IMAGE)
