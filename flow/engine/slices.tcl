source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster lgu_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set geometry [engine_geometry $slice_width $slice_height]

# pin edge of the abstract
set pin_y_sum 0.0
set pin_count 0
foreach mterm [$slice_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
    continue
  }
  set box [$mterm getBBox]
  set pin_y_sum [expr {$pin_y_sum + ([$box yMin] + [$box yMax]) / 2.0}]
  incr pin_count
}
set pins_low [expr {$pin_y_sum / $pin_count < [$slice_master getHeight] / 2.0}]
if {$pins_low} {
  set north_orient R0
  set south_orient MX
} else {
  set north_orient MX
  set south_orient R0
}
utl::info FLW 901 "slice $slice_width x $slice_height um, pins on the [expr {$pins_low ? "south" : "north"}] edge"

# two rows facing the spine
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    utl::error FLW 902 "no instance u_slice$index"
  }
  set orient [expr {$index < 4 ? $north_orient : $south_orient}]
  place_macro -macro_name u_slice$index -location [dict get $geometry slice$index] -orientation $orient
  set box [$inst getBBox]
  utl::info FLW 903 [format "u_slice%d %s at %.3f %.3f" $index $orient \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
