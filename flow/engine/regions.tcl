source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set slice_master [[ord::get_db] findMaster lgu_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set geometry [engine_geometry $slice_width [ord::dbu_to_microns [$slice_master getHeight]]]
set width [dict get $geometry width]
set spine_bottom [dict get $geometry spine_bottom]
set spine_top [dict get $geometry spine_top]
set half_channel 5.0

# unit guides along the spine
#
# Each stretch of the spine takes the units of its place in the data flow.
# Guides are closed to other cells, so they keep to the middle of the
# spine and leave strips along both slice rows, where port buffers, clock
# buffers and repair buffers are placed, and an end strip at each edge for
# the port buffers. The end guides reach over the end margins, because the
# port registers crowd the way in from the pins when they stop at the
# slices. A cell joins the first guide with a prefix of its name. The
# strips are 6 um tall, because with 4.5 um the repairs after global
# routing found no room for their buffers and left long nets past the
# slew limit.
set strip 6.0
set end_strip 8.0
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [lindex [dict get $geometry slice$column] 0]
}
set middle_low [expr {$width / 2 - $slice_width / 2}]
set middle_high [expr {$width / 2 + $slice_width / 2}]
set guides {}
lappend guides [list west \
  {u_regs. u_core_ctrl. u_distributor. u_spine.u_trunk_0. u_spine.u_column0_ u_collector.merge[0].} \
  $end_strip [expr {[lindex $column_x 1] - $half_channel}]]
lappend guides [list column1 \
  {u_spine.u_trunk_1. u_spine.u_column1_ u_collector.merge[1].} \
  [expr {[lindex $column_x 1] - $half_channel}] $middle_low]
lappend guides [list middle {u_gather.} $middle_low $middle_high]
lappend guides [list column2 \
  {u_spine.u_trunk_2. u_spine.u_column2_ u_collector.merge[2].} \
  $middle_high [expr {[lindex $column_x 3] - $half_channel}]]
lappend guides [list east \
  {u_spine.u_trunk_3. u_collector.} \
  [expr {[lindex $column_x 3] - $half_channel}] [expr {$width - $end_strip}]]

# names come from the database with their brackets escaped
set members [dict create]
foreach inst [$block getInsts] {
  set name [string map [list "\\" ""] [$inst getName]]
  foreach guide $guides {
    lassign $guide guide_name prefixes
    set matched 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set matched 1
        break
      }
    }
    if {$matched} {
      dict lappend members $guide_name $inst
      break
    }
  }
}

foreach guide $guides {
  lassign $guide guide_name prefixes x_low x_high
  if {![dict exists $members $guide_name]} {
    utl::error FLW 905 "no cells for the $guide_name guide ($prefixes)"
  }
  set region [odb::dbRegion_create $block $guide_name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu $x_low] [ord::microns_to_dbu [expr {$spine_bottom + $strip}]] \
    [ord::microns_to_dbu $x_high] [ord::microns_to_dbu [expr {$spine_top - $strip}]]
  set group [odb::dbGroup_create $region $guide_name]
  foreach inst [dict get $members $guide_name] {
    $group addInst $inst
  }
  utl::info FLW 906 [format "%s guide: %d cells in x %.1f to %.1f" \
    $guide_name [llength [dict get $members $guide_name]] $x_low $x_high]
}
