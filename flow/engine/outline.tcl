# prints DIE_AREA and CORE_AREA for the flow from the slice abstract
source [file join [file dirname [info script]] geometry.tcl]

set lef_file [lindex $argv 0]
set lef [open $lef_file]
set in_slice 0
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+lgu_slice\s*$} $line]} {
    set in_slice 1
  } elseif {$in_slice && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> slice_width slice_height]} {
    break
  }
}
close $lef
if {![info exists slice_width]} {
  puts stderr "no SIZE of lgu_slice in $lef_file"
  exit 1
}

set geometry [engine_geometry $slice_width $slice_height]
set width [dict get $geometry width]
set height [dict get $geometry height]
puts [format "0 0 %.3f %.3f" $width $height]
