source $::env(PROJECT_ROOT)/tools/power_test.tcl
source [file join $::env(ENGINE_FLOW_DIR) geometry.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set slice_master [$db findMaster lgu_slice]
set geometry [engine_geometry \
  [ord::dbu_to_microns [$slice_master getWidth]] \
  [ord::dbu_to_microns [$slice_master getHeight]]]
set width [dict get $geometry width]
set spine_top [dict get $geometry spine_top]
set spine_bottom [dict get $geometry spine_bottom]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set tap_master [$db findMaster $::env(CLOCK_TAP_BUFFER)]

proc clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $output
}

# sinks off the port
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set ::engine_slice_pins {}
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::engine_slice_pins $iterm
  } else {
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [ord::dbu_to_microns $x]]
  }
}
foreach iterm [$port_net getITerms] {
  $iterm disconnect
}
if {[llength $::engine_slice_pins] != 8} {
  utl::error FLW 971 "expected 8 slice clock pins on clk, found [llength $::engine_slice_pins]"
}

# column taps between the slice clock pins of each column
set tap_x {}
for {set column 0} {$column < 4} {incr column} {
  set pin_x 0.0
  foreach iterm $::engine_slice_pins {
    if {[string range [[$iterm getInst] getName] 7 end] % 4 == $column} {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + [ord::dbu_to_microns $x] / 2.0}]
    }
  }
  lappend tap_x $pin_x
}

# Clock buffers stand in the free strips along the slice rows, because the
# unit guides fill the middle of the spine. The trunk takes the north strip
# and the H-tree the south one. In one strip the east branch ran back over
# the trunk, lost M6 to it for 35 um and reached its slices about 15 ps
# after the west branch.
set trunk_y [expr {$spine_top - 2.0}]
set tree_y [expr {$spine_bottom + 2.0}]

# trunk from the northeast corner to the middle of the spine
# Nothing can stand beside the slices, so the first buffer takes the
# port's wire where the spine begins.
set port_box [$clock_port getBBox]
set port_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set middle_x [expr {$width / 2.0}]
set trunk_step $::env(CLOCK_TRUNK_STEP)
set segments [expr {int(ceil(($port_x - $middle_x) / $trunk_step))}]
set ::engine_trunk_nets [list [$port_net getName]]
set net $port_net
for {set index 0} {$index <= $segments} {incr index} {
  set x [expr {$port_x - ($port_x - $middle_x) * $index / $segments}]
  set net [clock_buffer $trunk_master clock_trunk_$index $x $trunk_y $net]
  lappend ::engine_trunk_nets [$net getName]
}

# H-tree to the column taps
set root $net
set branches {}
foreach {side first second} {west 0 1 east 2 3} {
  set x [expr {([lindex $tap_x $first] + [lindex $tap_x $second]) / 2.0}]
  set branch [clock_buffer $trunk_master clock_branch_$side $x $tree_y $root]
  lappend ::engine_trunk_nets [$branch getName]
  foreach column [list $first $second] {
    set tap [clock_buffer $trunk_master clock_tap_$column [lindex $tap_x $column] $tree_y $branch]
    lappend ::engine_trunk_nets [$tap getName]
    dict set taps $column $tap
  }
}

# slices and register groups at each tap
# Every slice pin hangs on its column's slice driver. The top's sinks go
# to the register root of the nearest column, whose tree is built below.
set ::engine_register_roots {}
set ::engine_slice_drivers {}
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $tap_x $column]
  set slice_net [clock_buffer $tap_master clock_slices_$column [expr {$x - 2.0}] $tree_y [dict get $taps $column]]
  lappend ::engine_slice_drivers clock_slices_$column
  foreach iterm $::engine_slice_pins {
    if {[string range [[$iterm getInst] getName] 7 end] % 4 == $column} {
      $iterm connect $slice_net
    }
  }
  set register_net [clock_buffer $tap_master clock_registers_$column [expr {$x + 2.0}] $tree_y [dict get $taps $column]]
  lappend ::engine_register_roots $register_net
}
set bounds {}
for {set column 0} {$column < 3} {incr column} {
  lappend bounds [expr {([lindex $tap_x $column] + [lindex $tap_x [expr {$column + 1}]]) / 2.0}]
}
set group_sizes {0 0 0 0}
foreach sink $sinks {
  lassign $sink iterm x
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  $iterm connect [lindex $::engine_register_roots $column]
  lset group_sizes $column [expr {[lindex $group_sizes $column] + 1}]
}
utl::info FLW 972 "clock taps at x [join [lmap x $tap_x {format %.1f $x}] {, }], register groups of [join $group_sizes {, }] sinks"

# trunk wires
# The trunk and H-tree nets are wide on M6 and M7. The kit's width table
# allows 0.032, 0.16, 0.288 um and so on, and a double-width wire is cut
# back to the minimum by the router, so they take 0.16 um with the wide
# spacing of 0.072 um. They are held as placed, or the tree builder puts
# one more buffer on the port's wire (about 70 ps).
create_ndr -name clock_trunk -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $::engine_trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
  set_dont_touch [get_nets $name]
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|branch|tap)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# The tree builder balances below the taps, slices against registers by
# the slice view's clock tree paths and clock gates against the rest. It
# is not given -clk_nets, because with that list the branches behind the
# clock gates come out up to 200 ps apart. It keeps the trunk and H-tree
# and only buffers the port's wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
