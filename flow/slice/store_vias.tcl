# store via landings
# The grid's vias onto the store's M4 supply stripes fill the crossing, so
# their M4 shape is as tall as the 0.096 um stripe, an even multiple of M4's
# minimum width (M4.W.3). Each such via is replaced by one with the same cuts
# and an M4 shape only as tall as its cut rows.
set block [ord::get_db_block]
set replacement [dict create]
foreach via [$block getVias] {
  set cuts {}
  set landing {}
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    if {$layer eq "V4"} {
      lappend cuts $box
    } elseif {$layer eq "M4"} {
      set landing $box
    }
  }
  if {![llength $cuts] || $landing eq "" || [$landing getDY] != 96} {
    continue
  }
  set cut_low [tcl::mathfunc::min {*}[lmap cut $cuts {$cut yMin}]]
  set cut_high [tcl::mathfunc::max {*}[lmap cut $cuts {$cut yMax}]]
  set trimmed [odb::dbVia_create $block "[$via getName]_landing"]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$box eq $landing} {
      odb::dbBox_create $trimmed $layer [$box xMin] $cut_low [$box xMax] $cut_high
    } else {
      odb::dbBox_create $trimmed $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  dict set replacement [$via getName] $trimmed
}

set count 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via_name [[$box getBlockVia] getName]
      if {![dict exists $replacement $via_name]} {
        continue
      }
      lassign [$box getViaXY] x y
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire [dict get $replacement $via_name] $x $y $shape
      incr count
    }
  }
}
if {!$count} {
  utl::error FLW 922 "no via onto the store's M4 stripes was found"
}
utl::info FLW 921 "$count vias onto the store's M4 stripes cut to their cut rows"
