# picture of the engine from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE_STYLE=overview draws the whole die with its blocks, channels,
# pins and the clock's main nets highlighted, and needs openroad -gui.
if {[info exists ::env(PICTURE_STYLE)]} {
  source [file join [file dirname [info script]] overview.tcl]
  return
}

# cells, slices and pins without the grid
save_image -width 1200 \
  -display_option [list Nets/Power false] \
  -display_option [list Nets/Ground false] \
  $::env(IMAGE)
