add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
#
# M5 and M6 stop at the slice halos, and M6 stays sparse because the
# spine's buses need its tracks. M5 stands every 5.4 um, as in the slice,
# because at 10.8 um the rails at the west end of the spine dropped 2.6%
# from the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513

# M7 over the slices
# The drop analysis feeds each slice supply pin at its middle, so a VDD and
# a VSS strap pass either side of the middle of every slice. The pitch is an
# eighth of the slice pitch, which puts the same straps over every slice.
set block [ord::get_db_block]
set first_slice [[$block findInst u_slice0] getBBox]
set second_slice [[$block findInst u_slice1] getBBox]
set slice_pitch [expr {[$second_slice xMin] - [$first_slice xMin]}]
if {$slice_pitch % 8 != 0} {
  utl::error FLW 911 "slice pitch [ord::dbu_to_microns $slice_pitch] um is not a multiple of 8 dbu"
}
set m7_pitch [expr {$slice_pitch / 8}]
set slice_middle [expr {([$first_slice xMin] + [$first_slice xMax]) / 2}]
set m7_offset [ord::microns_to_dbu 0.544]
foreach {net side} {VDD -1 VSS 1} {
  set offset [expr {($slice_middle + $side * $m7_offset) % $m7_pitch}]
  add_pdn_stripe -grid top -layer M7 -nets $net -width 0.544 -pitch [ord::dbu_to_microns $m7_pitch] \
    -offset [ord::dbu_to_microns $offset]
}

# M8 and M9
# They carry power only. Each net has a strap every 8 um, so two straps of
# a net lie under each of its 16 um bump pads, whose centres stand at
# (30, 30) um for VDD and (10, 10) um for VSS on 40 um grids.
add_pdn_stripe -grid top -layer M8 -nets VDD -width 1.6 -pitch 8 -offset 2
add_pdn_stripe -grid top -layer M8 -nets VSS -width 1.6 -pitch 8 -offset 6
add_pdn_stripe -grid top -layer M9 -nets VDD -width 1.6 -pitch 8 -offset 2
add_pdn_stripe -grid top -layer M9 -nets VSS -width 1.6 -pitch 8 -offset 6

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# wider cut pitches keep the stacked vias within the V6 and V8 spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices, joined on their M6 supply pins
define_pdn_grid -name slice -voltage_domains CORE -macro -cells lgu_slice -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
