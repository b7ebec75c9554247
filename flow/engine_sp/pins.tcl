# slice and outline fixed at the RTL freeze
set master [[ord::get_db] findMaster lgu_slice]
if {$master eq "NULL"} {
  utl::error FLW 911 "no lgu_slice in the libraries read"
}
set slice_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
lassign $::env(ENGINE_SP_SLICE_SIZE) frozen_width frozen_height
set slice_width [expr {double([$master getWidth]) / $slice_dbu}]
set slice_height [expr {double([$master getHeight]) / $slice_dbu}]
if {abs($slice_width - $frozen_width) > 1e-3 || abs($slice_height - $frozen_height) > 1e-3} {
  utl::error FLW 912 [format "slice abstract %.3f x %.3f um, frozen at %.3f x %.3f um" \
    $slice_width $slice_height $frozen_width $frozen_height]
}
set die [[ord::get_db_block] getDieArea]
set die_size [format "%.3f %.3f" [expr {double([$die dx]) / $slice_dbu}] [expr {double([$die dy]) / $slice_dbu}]]
if {$die_size ne [format "%.3f %.3f" {*}$::env(ENGINE_SP_DIE_SIZE)]} {
  utl::error FLW 913 "die $die_size um, frozen at $::env(ENGINE_SP_DIE_SIZE) um"
}

source $::env(ENGINE_FLOW_DIR)/pins.tcl

# clock pin as wide as the trunk wire
# M7 takes rectangles only. The port's wire is a trunk wire of 0.16 um, and
# where it tapered into the kit's 0.032 um pin the router left a T-shaped
# union that it could not mend, also after the post-route ECO. At the same
# place, a pin of the wire's width takes it straight.
place_pin -pin_name clk -layer M7 -location [list $clock_x $height] -pin_size {0.16 0.16} \
  -force_to_die_boundary
