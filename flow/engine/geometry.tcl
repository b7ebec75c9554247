# engine outline from the slice size
#
# The slices stand in two rows of four around the spine. The outline is
# held at 2:1. Extra height widens the spine and extra width goes to the
# end margins, so that the channels keep their width.

proc engine_geometry {slice_width slice_height} {
  set channel_width 10.0
  set spine_min 30.0
  set margin_y 1.0
  set margin_x_min 5.0
  set row_pair 0.54

  set width_min [expr {4 * $slice_width + 3 * $channel_width + 2 * $margin_x_min}]
  set height_min [expr {2 * $slice_height + $spine_min + 2 * $margin_y}]
  set height [expr {max($height_min, $width_min / 2.0)}]
  set height [expr {ceil($height / $row_pair - 1e-6) * $row_pair}]
  set width [expr {2 * $height}]

  set margin_x [expr {($width - 4 * $slice_width - 3 * $channel_width) / 2}]
  set spine_bottom [expr {$margin_y + $slice_height}]
  set spine_top [expr {$height - $margin_y - $slice_height}]

  dict set geometry width $width
  dict set geometry height $height
  dict set geometry margin_x $margin_x
  dict set geometry spine_bottom $spine_bottom
  dict set geometry spine_top $spine_top
  dict set geometry spine_middle [expr {($spine_bottom + $spine_top) / 2}]
  for {set column 0} {$column < 4} {incr column} {
    set x [expr {$margin_x + $column * ($slice_width + $channel_width)}]
    dict set geometry slice$column [list $x $spine_top]
    dict set geometry slice[expr {$column + 4}] [list $x $margin_y]
  }
  return $geometry
}
