add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine and channels
#
# M5 and M6 stop at the slice halos, and M6 stays sparse because the
# spine's buses need its tracks. M5 stands every 5.4 um, as in the slice,
# because at 10.8 um the rails at the west end of the spine dropped 2.6%
# from the bumps. M8 and M9 carry power only, at the 20 um offset of the
# VDD and VSS bump grids.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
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
