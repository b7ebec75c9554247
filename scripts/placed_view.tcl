# slow timing view of a placed level
# The engine's synthesis and early sign-off read this view when the
# level's routed views are not built yet. The driving cells are left out of
# the constraints, because they would add the port driver to every arc.
source [file join [file dirname [info script]] .. flow common read_libraries.tcl]
read_db $::env(DATABASE)

set source [open $::env(SDC) r]
set kept [open $::env(LIBERTY).sdc w]
foreach line [split [read $source] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $kept $line
    }
}
close $source
close $kept
read_sdc $::env(LIBERTY).sdc

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(LIBERTY)]] $::env(LIBERTY)
