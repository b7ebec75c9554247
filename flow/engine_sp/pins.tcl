source $::env(ENGINE_FLOW_DIR)/pins.tcl

# clock pin as wide as the trunk wire
# M7 takes rectangles only. The port's wire is a trunk wire of 0.16 um, and
# where it tapered into the kit's 0.032 um pin the router left a T-shaped
# union that it could not mend, also after the post-route ECO. At the same
# place, a pin of the wire's width takes it straight.
place_pin -pin_name clk -layer M7 -location [list $clock_x $height] -pin_size {0.16 0.16} \
  -force_to_die_boundary
