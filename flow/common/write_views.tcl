# timing view of a hardened level at one corner
# Each corner is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The
# constraints are read without their set_driving_cell lines, which would
# add the port driver's delay to every arc of the view.
set corner $::env(VIEW_CORNER)
set flavor [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(PLATFORM_DIR)
# the later SIMPLE_RVT_FF release is passed over, as in the flow's lists
foreach liberty [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${flavor}_nldm_*.lib*]] {
    if {[regexp {_(L|R|SL)VT_} $liberty] && ![regexp {FAKE|_250407} $liberty]} {
        read_liberty $liberty
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# views of the hardened blocks inside, at this corner
if {[info exists ::env(VIEW_BLOCK_LIBERTY)]} {
    foreach liberty $::env(VIEW_BLOCK_LIBERTY) {
        read_liberty $liberty
    }
}

read_db $::env(DATABASE)

# constraints without drivers
file mkdir $::env(VIEW_WORK)
set source [open $::env(SDC) r]
set kept [open $::env(VIEW_WORK)/view.sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $kept $line
    }
}
close $source
close $kept
set ::clock_tree_built 1
read_sdc $::env(VIEW_WORK)/view.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed layout, sign-off's extraction where given
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(VIEW_WORK)/view.spef
    read_spef $::env(VIEW_WORK)/view.spef
}

# the clock source latency belongs to the level above
set_clock_latency -source 0 [all_clocks]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIBERTY)]] $::env(VIEW_LIBERTY)
