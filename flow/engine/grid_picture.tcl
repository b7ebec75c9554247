# picture of the engine's upper power grid from its DEF
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach lef $::env(EXTRA_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# M7 to M9 straps over the slices' outlines
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" && [$layer getType] ne "CUT"} {
    continue
  }
  set shown [expr {[lsearch {M7 M8 M9} [$layer getName]] >= 0}]
  lappend options -display_option [list Layers/[$layer getName] $shown]
}
foreach kind {Signal Clock} {
  lappend options -display_option [list Nets/$kind false]
}
save_image -width 1200 {*}$options $::env(IMAGE)
