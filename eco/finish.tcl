# database, netlist and timing of the changed engine
# Reads the spliced layout and writes its database and netlist. Timing on
# the flow's own extraction then reports the worst setup path at the slow
# corner and the worst hold path at the fast corner through the spare cells
# that the change uses, and into the new flops and the scan input after
# them, and fails if either misses. Slack is in the libraries' ps.
source $::env(ECO_SETTINGS)

define_corners slow fast
foreach liberty $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $liberty
}
foreach liberty $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $liberty
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $::env(SLICE_LEF)
read_def $::env(ECO_FINAL_DEF)
set block [ord::get_db_block]

write_db $::env(ECO_FINAL_ODB)

# netlist without physical-only cells
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP CORE_ANTENNACELL}
            || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog $::env(ECO_FINAL_NETLIST) -remove_cells $physical

# timing of the change
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set used {}
set list [open $::env(ECO_CELLS)]
gets $list
while {[gets $list line] >= 0} {
    set cell [lindex [split $line \t] 0]
    if {[string match spare_* $cell]} {
        lappend used $cell
    }
}
close $list
set outputs [get_pins -of_objects [get_cells $used] -filter "direction == output"]
set flops [get_cells $used -filter "ref_name =~ SDF*"]
set flop_inputs [get_pins -of_objects $flops -filter "lib_pin_name == D || lib_pin_name == SI"]
foreach pin [get_pins -of_objects $flops -filter "lib_pin_name == QN"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_property $load lib_pin_name] eq "SI"} {
            lappend flop_inputs $load
        }
    }
}

set missed 0
foreach {kind corner through} [list max slow $outputs min fast $outputs max slow $flop_inputs min fast $flop_inputs] {
    set paths [find_timing_paths -path_delay $kind -corner $corner -through $through -group_path_count 1]
    if {[llength $paths] == 0} {
        utl::error FLW 992 "no $kind path through the change at $corner"
    }
    set slack [get_property [lindex $paths 0] slack]
    puts [format "ECO %s slack at %s through the %s: %.1f ps" [expr {$kind eq "max" ? "setup" : "hold"}] $corner \
        [expr {$through eq $outputs ? "spare gates" : "new flops' D and scan inputs"}] $slack]
    report_checks -path_delay $kind -corner $corner -through $through -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1
    if {$slack < 0} {
        incr missed
    }
}

# slew and capacitance
report_check_types -max_slew -max_capacitance -violators
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts "ECO slew and capacitance violations: $electrical"
if {$electrical > 0} {
    incr missed
}
if {$missed > 0} {
    utl::error FLW 993 "$missed timing or electrical checks of the change miss"
}
