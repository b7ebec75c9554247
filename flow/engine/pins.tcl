source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster lgu_slice]
set geometry [engine_geometry \
  [ord::dbu_to_microns [$slice_master getWidth]] \
  [ord::dbu_to_microns [$slice_master getHeight]]]
set width [dict get $geometry width]
set height [dict get $geometry height]
set spine_middle [dict get $geometry spine_middle]

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins alternate between M4 and M6 at 0.096 um, so that each layer has a
# pin on every fourth M4 or third M6 track and keeps free tracks between
# them. The west edge then spans 44 um, little more than the spine, and
# few of its wires have to turn into the spine beside the slices.
proc place_edge {names x y_middle} {
  set pin_pitch 0.096
  set pin_layers {M4 M6}
  set y [expr {$y_middle - $pin_pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $pin_layers [expr {$index % 2}]] \
      -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
    incr index
  }
}

# west edge, south to north
set west {}
lappend west {*}[bus_bits scan_out 40] {*}[bus_bits scan_in 40] scan_en test_mode
lappend west act_valid act_ready {*}[bus_bits act_data 64]
lappend west wgt_valid wgt_ready {*}[bus_bits wgt_data 256]
lappend west rst_n hclk hresetn hsel {*}[bus_bits haddr 8] {*}[bus_bits htrans 2] hwrite
lappend west {*}[bus_bits hsize 3] {*}[bus_bits hburst 3] {*}[bus_bits hprot 4] hmastlock
lappend west {*}[bus_bits hwdata 32] hready hreadyout hresp {*}[bus_bits hrdata 32]
place_edge $west 0 $spine_middle

# east edge in the vector unit's order
set east [list res_valid res_ready {*}[bus_bits res_data 256]]
place_edge $east $width $spine_middle

# clock at the northeast corner, above the east end margin
set clock_x [expr {$width - [dict get $geometry margin_x] / 2}]
place_pin -pin_name clk -layer M7 -location [list $clock_x $height] -force_to_die_boundary

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 904 "ports without a place: $unplaced"
}
