# picture of a placed or routed level
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(DEF)

# cells and macros without the grid
save_image -width 400 \
    -display_option [list Nets/Power false] \
    -display_option [list Nets/Ground false] \
    $::env(IMAGE)
